#!/usr/bin/env python3
"""Hold a placed or routed DEF of maloja_sync, and the flow's settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
TECH_LEF = os.path.join(PLATFORM_LEF, "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef")
STRIP = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The outline starts at 67.5%. Releases 4.5 and 4.6 added about 950 and 1,800 cells to the core,
# and release 4.6's placed design fills 72.9%, which still routes clean, so the placed
# utilization may lie 6 points off.
UTILIZATION = 67.5
UTILIZATION_TOLERANCE = 6.0
DIE_AREA_UM2 = 1750000.0
HALO_UM = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")
CHAINS = 8
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_LO", "L_HI")
PIN_TABLE = "flow/pin_positions.tcl"

# spare cell set: groups by domain, cells by type in every group, and the farthest that a
# point of the free row area may lie from the nearest group
SPARE_GROUPS = {"cclk": 20, "sclk": 1, "dclk": 1, "pclk": 1}
SPARE_CELLS = {
    "sg13g2_inv_1": 3, "sg13g2_buf_1": 4, "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 2,
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 3,
    "sg13g2_nand2b_1": 1, "sg13g2_xor2_1": 1, "sg13g2_xnor2_1": 2, "sg13g2_o21ai_1": 3,
    "sg13g2_a21oi_1": 2, "sg13g2_a22oi_1": 2, "sg13g2_nor3_1": 1, "sg13g2_a221oi_1": 1,
    "sg13g2_sdfrbpq_1": 3, "sg13g2_slgcp_1": 1, "sg13g2_buf_8": 1,
    "sg13g2_tielo": 10, "sg13g2_tiehi": 1,
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
SPARE_HIGH_PINS = ("RESET_B",)
SPARE_TIE_FANOUT = 8
SPARE_REACH_UM = 275.0
SPARE_SAMPLE_UM = 10.0
SPARE_CELL = re.compile(r"^spare_(cclk|sclk|dclk|pclk)_([a-z0-9]+)_([a-z0-9_]+)_(\d+)$")
SPARE_NET = re.compile(r"^spare_(cclk|sclk|dclk|pclk)_([a-z0-9]+)_(low|high)_(\d+)$")
ROW_HEIGHT_UM = 3.78


def read_lef_macros(paths):
    """Size, supply port rectangles and signal pin centres of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        use = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "supply": {}, "signals": []}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], "", None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = tuple(float(value) for value in words[1:5])
                if use in ("POWER", "GROUND"):
                    macros[name]["supply"].setdefault(pin, []).append((layer, box))
                elif use != "" or pin:
                    macros[name]["signals"].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_pin_table(path):
    """Layer and centre of every signal pin from the flow's place_pin commands."""
    table = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{\S+ \S+\}$")
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError("%s: cannot read %s" % (path, line))
        table[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not table:
        raise ValueError("%s holds no pins" % path)
    return table


def read_via_layers(path):
    """Layers of each via that the technology LEF defines."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and words[:1] == ["LAYER"]:
            layers[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s" % (name, name), text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(text):
    """The parts of a DEF that the checks need, in microns."""
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        else:
            components[match.group(1)] = (match.group(2), None, None, None)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        special = "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body
        position = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins[match.group(1)] = {"position": position, "layers": layers, "supply": special}
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        blockages.append(("SOFT" in match.group(1),) + tuple(float(value) / units for value in match.groups()[1:]))
    design["blockages"] = blockages

    via_layers = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", section(text, "VIAS"), re.M):
        via_layers[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    design["via_layers"] = via_layers

    special = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        shapes = []
        for route in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=\n\s*(?:NEW|\+|$)|;|$)", match.group(2), re.S):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route.group(3))
            tail = route.group(3).split(")")[-1].split()
            via = tail[0] if tail else None
            shapes.append((route.group(1), int(route.group(2)), points, via))
        special[match.group(1)] = shapes
    design["special"] = special

    routed_layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+)", section(text, "NETS")):
        routed_layers.add(match.group(1))
    design["signal_route_layers"] = routed_layers

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section(text, "NETS"), re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets
    design["spare_status"] = read_spare_status(text)
    return design


def read_spare_status(text):
    """Placement status of every component named as a spare."""
    status = {}
    for match in re.finditer(r"^\s*- (spare_\S+) \S+(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\b", match.group(2))
        status[match.group(1)] = place.group(1) if place else None
    return status


def transform(orient, size, origin, x, y):
    """A point of a macro's LEF in die coordinates, for the DEF orientation."""
    width, height = size
    ox, oy = origin
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = table[orient]
    return ox + dx, oy + dy


def placed_box(orient, size, origin, box):
    x1, y1 = transform(orient, size, origin, box[0], box[1])
    x2, y2 = transform(orient, size, origin, box[2], box[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def macro_outline(orient, size, origin):
    return placed_box(orient, size, origin, (0.0, 0.0, size[0], size[1]))


def tied_test_enables(design):
    """Clock gates whose test enable is floating or comes from a tie cell, through buffers or not."""
    components = design["components"]
    pin_net = {}
    net_driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                net_driver[net] = "PIN"
                continue
            pin_net[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                net_driver[net] = instance
    failures = []
    for name, (master, _, _, _) in components.items():
        if not CLOCK_GATE.match(master) or name.startswith("spare_"):
            continue
        net = pin_net.get((name, "SCE"))
        while net is not None:
            driver = net_driver.get(net)
            if driver is None or driver == "PIN":
                break
            driver_master = components[driver][0]
            if driver_master.startswith("sg13g2_tie") or not BUFFER.match(driver_master):
                break
            net = pin_net.get((driver, "A"))
        driver = net_driver.get(net) if net is not None else None
        if net is None or driver is None:
            failures.append("clock gate %s has a floating test enable" % name)
        elif driver != "PIN" and components[driver][0].startswith("sg13g2_tie"):
            failures.append("clock gate %s has its test enable tied off by %s" % (name, driver))
    return failures


def check(design, settings_text, lef_macros, cell_sizes, tech_vias, pin_table):
    failures = []
    notes = []
    units = design["units"]
    components = design["components"]

    # core from the rows, utilization of cells and macros over the core
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master in lef_macros:
            size = lef_macros[master]["size"]
            macro_area += size[0] * size[1]
            if x is None:
                failures.append("macro %s is not placed" % name)
                continue
            macros[name] = (master, (x, y), orient, macro_outline(orient, size, (x, y)))
        elif master in cell_sizes:
            cell_area += cell_sizes[master][0] * cell_sizes[master][1]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append("utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" % (
        utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1]))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.1f %% is not within %.0f points of %.0f %%" % (utilization, UTILIZATION_TOLERANCE, UTILIZATION))
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    if not 1.35 <= width / height <= 1.65:
        failures.append("outline %.0f x %.0f um is not about 1.5 times wider than tall" % (width, height))
    if width * height > DIE_AREA_UM2:
        failures.append("die of %.0f um2 is over %.0f um2" % (width * height, DIE_AREA_UM2))
    notes.append("die %.2f x %.2f um, %.0f um2" % (width, height, width * height))

    # eight SRAMs: the FIFOs turned at the west and east edges, strips in a north and a south row
    strips = {name: macro for name, macro in macros.items() if macro[0] == STRIP}
    fifos = {name: macro for name, macro in macros.items() if macro[0] == FIFO}
    if len(strips) != 6 or len(fifos) != 2:
        failures.append("expected 6 strips and 2 FIFOs, found %d and %d" % (len(strips), len(fifos)))
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    for name, (master, origin, orient, outline) in macros.items():
        signals = lef_macros[master]["signals"]
        centre_x = sum(transform(orient, lef_macros[master]["size"], origin, x, y)[0] for x, y in signals) / len(signals)
        centre_y = sum(transform(orient, lef_macros[master]["size"], origin, x, y)[1] for x, y in signals) / len(signals)
        box_x = (outline[0] + outline[2]) / 2
        box_y = (outline[1] + outline[3]) / 2
        if master == FIFO:
            west = box_x < middle_x
            if orient not in ("W", "E", "FW", "FE"):
                failures.append("FIFO %s is not turned (%s)" % (name, orient))
            if box_y < middle_y:
                failures.append("FIFO %s is not in the north part of its edge" % name)
            if (centre_x > box_x) != west:
                failures.append("FIFO %s has its pins away from the core" % name)
        else:
            north = box_y > middle_y
            if orient not in ("N", "S", "FN", "FS"):
                failures.append("strip %s is turned (%s)" % (name, orient))
            if (centre_y < box_y) != north:
                failures.append("strip %s has its pins away from the core" % name)
    north_row = [macro for macro in strips.values() if (macro[3][1] + macro[3][3]) / 2 > middle_y]
    if len(north_row) != 3:
        failures.append("the north row holds %d strips, not 3" % len(north_row))
    south_row = [macro for macro in strips.values() if (macro[3][1] + macro[3][3]) / 2 <= middle_y]
    if south_row and min(macro[3][0] for macro in south_row) < core[0] + 150:
        failures.append("the south row leaves no corner for the register bus, clock and reset logic")

    # halos: a hard blockage covers every macro and its halo, and no cell lies in it
    hard = [blockage[1:] for blockage in design["blockages"] if not blockage[0]]
    for name, (_, _, _, outline) in macros.items():
        wanted = (max(outline[0] - HALO_UM, core[0]), max(outline[1] - HALO_UM, core[1]),
                  min(outline[2] + HALO_UM, core[2]), min(outline[3] + HALO_UM, core[3]))
        if not any(box[0] <= wanted[0] + 0.01 and box[1] <= wanted[1] + 0.01 and
                   box[2] >= wanted[2] - 0.01 and box[3] >= wanted[3] - 0.01 for box in hard):
            failures.append("macro %s has no %.0f um halo" % (name, HALO_UM))
    boxes = [macro[3] for macro in macros.values()]
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master not in cell_sizes or x is None:
            continue
        size = cell_sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            size = (size[1], size[0])
        for box in boxes:
            if (x < box[2] + HALO_UM and x + size[0] > box[0] - HALO_UM and
                    y < box[3] + HALO_UM and y + size[1] > box[1] - HALO_UM):
                intruders += 1
                break
    if intruders:
        failures.append("%d cells lie within the halo of a macro" % intruders)

    # pin sides: samples west, symbols east, the rest south; signals on Metal1 to Metal5
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["supply"]:
            if any(layer != "TopMetal1" for layer in pin["layers"]):
                failures.append("supply pin %s is not on TopMetal1 alone" % name)
            continue
        if pin["position"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = pin["position"]
        base = name.split("[")[0]
        if base.startswith("smp_") or base == "sclk":
            side, ok = "west", x <= die[0] + 1.0
        elif base.startswith("sym_") or base == "dclk":
            side, ok = "east", x >= die[2] - 1.0
        else:
            side, ok = "south", y <= die[1] + 1.0
        if not ok:
            failures.append("pin %s is not on the %s edge" % (name, side))
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            failures.append("pin %s lies above Metal5" % name)
        if name not in pin_table:
            failures.append("pin %s is not in %s" % (name, PIN_TABLE))
        else:
            layer, table_x, table_y = pin_table[name]
            if abs(x - table_x) > 0.001 or abs(y - table_y) > 0.001 or pin["layers"] != [layer]:
                failures.append("pin %s at (%.3f, %.3f) on %s, released at (%.3f, %.3f) on %s" % (
                    name, x, y, "/".join(pin["layers"]), table_x, table_y, layer))
    missing = sorted(set(pin_table) - set(name for name, pin in design["pins"].items() if not pin["supply"]))
    if missing:
        failures.append("%d released pins are missing, such as %s" % (len(missing), missing[0]))

    # routing layers: signals on Metal1 to Metal5, TopMetal2 left to the chip
    above = design["signal_route_layers"] - set(SIGNAL_LAYERS)
    if above:
        failures.append("signal wires on %s" % ", ".join(sorted(above)))
    for net, shapes in design["special"].items():
        if any(layer == "TopMetal2" for layer, _, _, _ in shapes):
            failures.append("supply net %s uses TopMetal2" % net)
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", settings_text)
    if not match:
        failures.append("the flow sets no signal routing layers")
    elif match.group(2) not in SIGNAL_LAYERS or match.group(1) not in SIGNAL_LAYERS:
        failures.append("the flow routes signals on %s-%s" % match.groups())

    # scan: every flop is a scan flop, and once stitched the chains run from scan_in to scan_out
    flops = [name for name, (master, _, _, _) in components.items()
             if re.match(r"sg13g2_s?df", master) and not name.startswith("spare_")]
    plain = [name for name in flops if not components[name][0].startswith("sg13g2_sdf")]
    if plain:
        failures.append("%d of %d flops are not scan flops, such as %s" % (len(plain), len(flops), plain[0]))
    driver = {}
    readers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                driver[net] = instance
            if pin == "SCD":
                readers.setdefault(net, []).append(instance)
    own = sum(1 for net, names in readers.items() for name in names if driver.get(net) == name)
    if flops and own == len(flops):
        notes.append("chains not stitched yet: every scan input reads its own flop")
    elif flops:
        if own:
            failures.append("%d scan inputs still read their own flop after stitching" % own)
        starts = [net for net, connections in design["nets"].items()
                  if any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in connections)]
        if len(starts) != CHAINS:
            failures.append("%d scan inputs drive chains, not %d" % (len(starts), CHAINS))
        failures.extend(tied_test_enables(design))

    # every port rectangle of every macro supply pin takes at least one via from the grid
    via_layers = dict(tech_vias)
    via_layers.update(design["via_layers"])
    landings = {}
    for net, shapes in design["special"].items():
        for layer, _, points, via in shapes:
            if via and "Metal4" in via_layers.get(via, []) and points and "*" not in points[-1]:
                landings.setdefault(net, []).append((float(points[-1][0]) / units, float(points[-1][1]) / units))
    least = None
    for name, (master, origin, orient, _) in macros.items():
        for pin, ports in lef_macros[master]["supply"].items():
            net = "VSS" if pin == "VSS!" else "VDD"
            for layer, box in ports:
                if layer != "Metal4":
                    continue
                x1, y1, x2, y2 = placed_box(orient, lef_macros[master]["size"], origin, box)
                count = sum(1 for x, y in landings.get(net, []) if x1 <= x <= x2 and y1 <= y <= y2)
                least = count if least is None else min(least, count)
                if count == 0:
                    failures.append("%s/%s stripe at (%.1f, %.1f) has no via from the grid" % (name, pin, x1, y1))
    notes.append("fewest vias on a macro supply stripe: %s" % least)

    spare_failures, spare_notes = check_spares(design, cell_sizes)
    failures.extend(spare_failures)
    notes.extend(spare_notes)
    return failures, notes


def read_cell_pins(path):
    """Signal pins of every cell in a LEF file, with their directions."""
    pins = {}
    name = pin = None
    direction = use = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            pins[name] = {}
        elif name and words[0] == "PIN":
            pin, direction, use = words[1], "", "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE":
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[name][pin] = direction
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return pins


def box_distance(x, y, box):
    """Route length, along x and then y, from a point to the nearest edge of a box."""
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return dx + dy


def check_spares(design, cell_sizes):
    """The spare groups: counts, names, fixed places, ties, open outputs, reach and domains."""
    failures = []
    notes = []
    components = design["components"]
    status = design["spare_status"]
    cell_pins = read_cell_pins(CELL_LEF)

    # names, masters and fixed places, group by group
    groups = {}
    group_of = {}
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        if not match:
            failures.append("spare %s does not follow spare_DOMAIN_GROUP_CELL_INDEX" % name)
            continue
        domain, group, cell, _ = match.groups()
        if master != "sg13g2_" + cell:
            failures.append("spare %s is a %s, not the cell its name gives" % (name, master))
        if status.get(name) != "FIXED":
            failures.append("spare %s is %s, not FIXED" % (name, status.get(name) or "unplaced"))
        groups.setdefault((domain, group), []).append(name)
        group_of[name] = "spare_%s_%s_" % (domain, group)
    for domain, wanted in SPARE_GROUPS.items():
        found = sum(1 for key in groups if key[0] == domain)
        if found != wanted:
            failures.append("%d spare groups in %s, not %d" % (found, domain.upper(), wanted))
    for (domain, group), names in sorted(groups.items()):
        counts = {}
        for name in names:
            counts[components[name][0]] = counts.get(components[name][0], 0) + 1
        for master in sorted(set(counts) | set(SPARE_CELLS)):
            if counts.get(master, 0) != SPARE_CELLS.get(master, 0):
                failures.append("spare group %s_%s has %d %s, not %d" % (
                    domain, group, counts.get(master, 0), master, SPARE_CELLS.get(master, 0)))

    # Every spare input is on a spare tie net of its group, high or low as the pin needs,
    # each tie net drives at most the fanout limit of spare inputs, and spare outputs stay open.
    spares = set(name for names in groups.values() for name in names)
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pin_net[(instance, pin)] = net
    tie_nets = {}
    for net, connections in design["nets"].items():
        drivers = [(instance, pin) for instance, pin in connections
                   if instance in spares and components[instance][0] in SPARE_TIES]
        if not drivers:
            if net.startswith("spare_"):
                failures.append("spare net %s has no spare tie cell driving it" % net)
            continue
        instance = drivers[0][0]
        level = SPARE_TIES[components[instance][0]]
        match = SPARE_NET.match(net)
        if not match or match.group(3) != level or not instance.startswith("spare_%s_%s_" % match.groups()[:2]):
            failures.append("tie net %s of %s is not named spare_DOMAIN_GROUP_%s_INDEX" % (net, instance, level.upper()))
        loads = [(name, pin) for name, pin in connections if (name, pin) not in drivers]
        if len(loads) > SPARE_TIE_FANOUT:
            failures.append("tie net %s drives %d inputs, more than %d" % (net, len(loads), SPARE_TIE_FANOUT))
        for name, pin in loads:
            if name not in spares:
                failures.append("tie net %s of the spares drives %s/%s" % (net, name, pin))
        tie_nets[net] = level
    for name in sorted(spares):
        master = components[name][0]
        if master not in cell_pins:
            failures.append("spare %s is a %s, which the cell LEF lacks" % (name, master))
        for pin, direction in sorted(cell_pins.get(master, {}).items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if master in SPARE_TIES and net is None:
                    failures.append("spare tie cell %s drives nothing" % name)
                elif master not in SPARE_TIES and net is not None:
                    failures.append("spare output %s/%s is connected to %s" % (name, pin, net))
                continue
            wanted = "high" if pin in SPARE_HIGH_PINS else "low"
            if net not in tie_nets:
                failures.append("spare input %s/%s is on no spare tie net" % (name, pin))
            elif tie_nets[net] != wanted or not net.startswith(group_of[name]):
                failures.append("spare input %s/%s is on %s, not tied %s in its group" % (name, pin, net, wanted))

    # every domain has a group with flops and a clock gate
    for domain in SPARE_GROUPS:
        if not any(key[0] == domain and
                   any(components[name][0] == SPARE_FLOP for name in names) and
                   any(components[name][0] == SPARE_CLOCK_GATE for name in names)
                   for key, names in groups.items()):
            failures.append("no spare group in %s has flops and a clock gate" % domain.upper())

    # reach: every sampled point of the free row area lies near a group
    boxes = []
    for names in groups.values():
        placed = [(components[name], cell_sizes.get(components[name][0], (0.0, 0.0))) for name in names
                  if components[name][1] is not None]
        if placed:
            boxes.append((min(part[1] for part, _ in placed), min(part[2] for part, _ in placed),
                          max(part[1] + size[0] for part, size in placed), max(part[2] + size[1] for part, size in placed)))
    hard = [blockage[1:] for blockage in design["blockages"] if not blockage[0]]
    rows = design["rows"]
    farthest = (0.0, None)
    if boxes and rows:
        bottom = min(row[1] for row in rows)
        top = max(row[1] for row in rows) + ROW_HEIGHT_UM
        left = min(row[0] for row in rows)
        right = max(row[2] for row in rows)
        y = bottom + SPARE_SAMPLE_UM / 2
        while y < top:
            spans = [row for row in rows if row[1] <= y < row[1] + ROW_HEIGHT_UM]
            x = left + SPARE_SAMPLE_UM / 2
            while x < right:
                if (any(row[0] <= x < row[2] for row in spans) and
                        not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in hard)):
                    distance = min(box_distance(x, y, box) for box in boxes)
                    if distance > farthest[0]:
                        farthest = (distance, (x, y))
                x += SPARE_SAMPLE_UM
            y += SPARE_SAMPLE_UM
    if farthest[1] is None:
        failures.append("no spare group or free row to measure the spares' reach")
    else:
        notes.append("spares: %d groups, %d cells, %d tie nets; the free row area lies within %.0f um of a group "
                     "(farthest point (%.0f, %.0f) um, %.0f um sample grid)" % (
                         len(groups), len(spares), len(tie_nets), farthest[0], farthest[1][0], farthest[1][1],
                         SPARE_SAMPLE_UM))
        if farthest[0] > SPARE_REACH_UM:
            failures.append("the free row area at (%.0f, %.0f) um lies %.0f um from the nearest spare group, "
                            "more than %.0f um" % (farthest[1][0], farthest[1][1], farthest[0], SPARE_REACH_UM))
    return failures, notes


def load_inputs():
    lef_macros = read_lef_macros([os.path.join(SRAM_LEF, STRIP + ".lef"), os.path.join(SRAM_LEF, FIFO + ".lef")])
    cell_sizes = {name: macro["size"] for name, macro in read_lef_macros([CELL_LEF]).items()}
    return lef_macros, cell_sizes, read_via_layers(TECH_LEF), read_pin_table(PIN_TABLE)


def tie_first_test_enable(source):
    """Move the test enable of the first inferred clock gate onto a tie cell's net."""
    gate = re.search(r"^\s*- (clockgate\S*) sg13g2_slgcp_", source, re.M)
    tie = re.search(r"^(\s*- \S+)((?:\s*\( \S+ \S+ \))*?\s*\( \S+ L_(?:LO|HI) \))", source, re.M)
    if not gate or not tie:
        return source
    pin = "( %s SCE )" % gate.group(1)
    source = source.replace(" " + pin, "", 1)
    tie = re.search(r"^(\s*- \S+)((?:\s*\( \S+ \S+ \))*?\s*\( \S+ L_(?:LO|HI) \))", source, re.M)
    return source[:tie.end(1)] + " " + pin + source[tie.end(1):]


def spare_nets(source):
    """Spans and connections of the spare tie nets in a DEF's text, in order."""
    start = source.index("\nNETS ")
    nets = []
    for match in re.finditer(r"^\s*- (spare_\S+)((?:\s*\( \S+ \S+ \))*)", source[start:], re.M):
        connections = re.findall(r"\( \S+ \S+ \)", match.group(2))
        nets.append((start + match.start(2), start + match.end(2), connections))
    return nets


def remove_spare_group(source):
    """Take the cells of the first spare group out of the components."""
    match = re.search(r"^\s*- (spare_[a-z]+_[a-z0-9]+_)", source, re.M)
    return re.sub(r"^\s*- %s\S+ .*?;\n" % match.group(1), "", source, flags=re.M) if match else source


def ninth_tie_load(source):
    """Move a load from one spare tie net onto another that already drives eight inputs."""
    nets = spare_nets(source)
    full = next((net for net in nets if len(net[2]) == SPARE_TIE_FANOUT + 1), None)
    other = next((net for net in nets if len(net[2]) > 2 and net is not full), None)
    if not full or not other:
        return source
    load = other[2][-1]
    edits = sorted([(full[1], full[1], " " + load), (other[0], other[1], " " + " ".join(other[2][:-1]))], reverse=True)
    for begin, end, replacement in edits:
        source = source[:begin] + replacement + source[end:]
    return source


def floating_spare_input(source):
    """Take the last load off the first spare tie net."""
    net = next((net for net in spare_nets(source) if len(net[2]) > 1), None)
    return source[:net[0]] + " " + " ".join(net[2][:-1]) + source[net[1]:] if net else source


def connected_spare_output(source):
    """Put the output of the first spare inverter on the first spare tie net."""
    inverter = re.search(r"^\s*- (spare_\S+) sg13g2_inv_1 ", source, re.M)
    net = next(iter(spare_nets(source)), None)
    if not inverter or not net:
        return source
    return source[:net[1]] + " ( %s Y )" % inverter.group(1) + source[net[1]:]


def lowered_spare_row(source):
    """Move the north row of spare groups 200 um south, which leaves the north channels out of reach."""
    def lower(match):
        return "%s( %s %d )" % (match.group(1), match.group(2), int(match.group(3)) - 200000)
    return re.sub(r"^(\s*- spare_cclk_r3c\d_\S+ \S+ \+ FIXED )\( (-?\d+) (-?\d+) \)", lower, source, flags=re.M)


def self_test(text, settings_text, inputs):
    """Each bad edit of a good layout must be caught."""
    def turn_first(kind, orient):
        def edit(source):
            return re.sub(r"(%s \+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )\S+" % kind, r"\g<1>" + orient, source, count=1)
        return edit

    edits = {
        "FIFO not turned": turn_first(FIFO, "N"),
        "strip pins away from the core": lambda source: re.sub(
            r"(%s \+ (?:PLACED|FIXED|FIRM) \( -?\d+ )(-?\d+)( \) )FS" % STRIP, r"\g<1>\g<2>\g<3>N", source, count=1),
        "plain flop": lambda source: re.sub(r" sg13g2_sdfrbpq_1 ", " sg13g2_dfrbpq_1 ", source, count=1),
        "symbol pin moved along its edge": lambda source: re.sub(
            r"(- sym_i\[0\] \+ NET sym_i\[0\].*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
            lambda match: match.group(1) + str(int(match.group(2)) + 7560), source, count=1, flags=re.S),
        "sample pin on the south edge": lambda source: re.sub(
            r"(- smp_valid \+ NET smp_valid.*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+", r"\g<1>300000 0", source, count=1, flags=re.S),
        "grid misses the macros": lambda source: re.sub(r"(NEW Metal4 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) )via4\S*", r"\g<1>", source),
        "halo blockages gone": lambda source: re.sub(r"- PLACEMENT \+ COMPONENT .*?;\n", "", source),
        "signals on TopMetal1": lambda source: source,
        "die over its area limit": lambda source: re.sub(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            lambda match: "DIEAREA ( %s %s ) ( %d %d )" % (match.group(1), match.group(2),
                                                          int(match.group(3)) * 21 // 20, int(match.group(4)) * 21 // 20),
            source, count=1),
        "clock gate test enable tied off": tie_first_test_enable,
        "spare group removed": remove_spare_group,
        "spare cell not fixed": lambda source: re.sub(r"(- spare_\S+ \S+ \+ )FIXED", r"\g<1>PLACED", source, count=1),
        "spare renamed off the pattern": lambda source: re.sub(r"- spare_cclk_", "- spare_core_", source, count=1),
        "spare tie net with a ninth load": ninth_tie_load,
        "spare input off its tie net": floating_spare_input,
        "spare output connected": connected_spare_output,
        "spare row out of reach": lowered_spare_row,
    }
    failed = 0
    for label, edit in edits.items():
        settings = settings_text
        if label == "signals on TopMetal1":
            settings = settings_text.replace("Metal2-Metal5", "Metal2-TopMetal1", 1)
        failures, _ = check(read_def(edit(text)), settings, *inputs)
        caught = bool(failures)
        print("self-test %-32s %s%s" % (label, "caught" if caught else "MISSED", ": " + failures[0] if caught else ""))
        failed += not caught
    return failed, len(edits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/place.tcl")
    parser.add_argument("--self-test", action="store_true", help="check that bad edits of the layout fail")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    settings_text = open(arguments.settings).read()
    inputs = load_inputs()
    if arguments.self_test:
        clean, _ = check(read_def(text), settings_text, *inputs)
        if clean:
            print("self-test needs a layout that passes: %s" % clean[0])
            return 1
        missed, total = self_test(text, settings_text, inputs)
        print("%d passed, %d failed" % (total - missed, missed))
        return 1 if missed else 0
    failures, notes = check(read_def(text), settings_text, *inputs)
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
