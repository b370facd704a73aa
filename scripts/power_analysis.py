#!/usr/bin/env python3
"""Split the sign-off power check's per-instance power by unit and by class.

Inputs are three files of one sign-off run: the routed netlist that it read, its
per-instance power table (power/instances.tsv) and the activity that it annotated
(activity/activity.tcl). Classes:

  flops, every cycle   flops with no clock gate above them but the root gates of the
                       plan (a domain's root gate and the core gate), which stay open
                       while the block runs
  flops, gated         flops below a finer clock gate, inferred or instantiated
  clock gates          sg13g2_slgcp and sg13g2_lgcp cells
  clock buffers        buffers and inverters on the clock network, from the clock ports
                       through buffers, inverters and gates to the register clock pins
  combinational        every other cell with a Liberty power figure
  SRAMs                the RM_IHPSG13 macros

A flop's unit is the first part of its name; a gate's or clock buffer's unit is the
unit that holds most of the flops below it ("shared" where no unit holds half), and a
combinational cell's unit is that of the flop or port that its output reaches first.
The script stops on any line that it cannot parse, on an instance of the power table
that the netlist lacks, and on a flop without activity on its clock pin.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

CLOCK_PORTS = {"cclk": "CCLK", "sclk": "SCLK", "dclk": "DCLK", "pclk": "PCLK"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
SRAM = re.compile(r"^RM_IHPSG13_")
# the root gates of the plan, one a domain and the core gate below the CCLK root; their
# flops count as clocked in every cycle, relative to the root gate's own output
ROOT_GATE = re.compile(r"^u_\w+_gate\.u_cell$")
PASSIVE = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")


class ParseError(Exception):
    pass


def parse_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the port names."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ParseError(f"{path}: no module")
    body = module.group(3)
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement.split(None, 1)[1]):
                ports.add(name.lstrip("\\"))
            continue
        if head in ("wire", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: cannot parse statement: {statement[:120]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        leftover = re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", "", pins_text).replace(",", "").strip()
        if leftover:
            raise ParseError(f"{path}: cannot parse pins of {name}: {leftover[:80]}")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ParseError(f"{path}: no instances")
    return instances, ports


def parse_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ParseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise ParseError(f"{path}:{number}: not a number: {line.strip()}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise ParseError(f"{path}: no rows")
    return rows


def parse_activity(path):
    """Toggle rate (per second) and duty of each annotated pin, keyed 'instance/pin' or 'port'."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # the check's own code that applies the table follows the table
                trailer = True
                break
            match = pattern.match(line)
            if not match:
                raise ParseError(f"{path}:{number}: cannot parse: {line[:120]}")
            name = match.group(1).replace("\\", "")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ParseError(f"{path}:{number}: not a number: {line[:120]}")
            # pins are written instance.PIN; the instance name may hold dots itself
            activity[name] = (rate, duty)
    if not activity or not trailer:
        raise ParseError(f"{path}: no activity table, or no code applying it after the table")
    return activity


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def register_of(name):
    """The RTL register of a flop: its name without the bit index and the cell-type suffix."""
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def analyse(netlist, power, activity):
    instances, ports = netlist
    # the netlist leaves out cells without logic: fill and decoupling
    missing = [name for name, (cell, _) in power.items()
               if name not in instances and not re.match(r"^sg13g2_(fill|decap)", cell)]
    if missing:
        raise ParseError(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (SRAM.match(cell) and "DOUT" in pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock network: forward from each clock port through buffers, inverters and gates
    clock_cells = {}
    for port, clock in CLOCK_PORTS.items():
        if port not in ports:
            raise ParseError(f"clock port {port} not in the netlist")
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if BUFFER.match(cell) and pin == "A":
                    clock_cells[name] = clock
                    stack.append(pins.get("X") or pins.get("Y"))
                elif GATE.match(cell) and pin == "CLK":
                    clock_cells[name] = clock
                    stack.append(pins["GCLK"])

    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise ParseError(f"no activity on {key}")
        return activity[key][0]

    root_rate = {}
    for port, clock in CLOCK_PORTS.items():
        if port not in activity:
            raise ParseError(f"no activity on clock port {port}")
        root_rate[clock] = activity[port][0]

    # each flop: domain, the nearest gate above it, clock rate relative to the domain
    flops = {}
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        gate = None
        root = None
        domain = None
        # spare flops have their clock pin on a tie cell and never toggle
        if net in driver and TIE.match(instances[driver[net][0]][0]):
            continue
        while net is not None:
            if net in CLOCK_PORTS:
                domain = CLOCK_PORTS[net]
                break
            if net not in driver:
                raise ParseError(f"clock net {net} of {name} has no driver")
            source, pin = driver[net]
            source_cell, source_pins = instances[source]
            if GATE.match(source_cell):
                if gate is None and not ROOT_GATE.match(source):
                    gate = source
                if root is None and ROOT_GATE.match(source):
                    root = source
                net = source_pins["CLK"]
            elif BUFFER.match(source_cell):
                net = source_pins["A"]
            else:
                raise ParseError(f"clock of {name} comes from {source_cell} {source}")
        # relative to the root gate's output: the core gate stops the core when it has no work
        reference = rate(root, "GCLK") if root else root_rate[domain]
        relative = rate(name, "CLK") / reference if reference else 0.0
        q_rate = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        flops[name] = {"domain": domain, "gate": gate, "root": root, "clock": relative,
                       "every": gate is None,
                       "data": q_rate / max(rate(name, "CLK") / 2.0, 1.0) if relative > 0 else 0.0,
                       "q_rate": q_rate / (root_rate[domain] / 2.0)}

    # units of gates and clock buffers from the flops below them
    below = collections.defaultdict(collections.Counter)
    for name, flop in flops.items():
        net = instances[name][1]["CLK"]
        while net not in CLOCK_PORTS:
            source = driver[net][0]
            below[source][unit_of(name)] += 1
            source_cell, source_pins = instances[source]
            net = source_pins["CLK"] if GATE.match(source_cell) else source_pins["A"]

    def owner(name):
        counts = below.get(name)
        if not counts:
            return "shared"
        unit, count = counts.most_common(1)[0]
        return unit if count * 2 > sum(counts.values()) else "shared"

    # combinational cells: unit of the first flop, SRAM or port reached from the output
    comb_unit = {}

    def reach(name):
        queue = collections.deque([name])
        seen = {name}
        while queue:
            current = queue.popleft()
            for pin, net in instances[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                if net in ports:
                    return "top"
                for load, _ in loads.get(net, []):
                    load_cell = instances[load][0]
                    if FLOP.match(load_cell) or SRAM.match(load_cell):
                        return unit_of(load)
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
        return "unloaded"

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, (cell, values) in power.items():
        total = values[3]
        if SRAM.match(cell):
            klass, unit = "SRAMs", unit_of(name)
        elif name in flops:
            klass = "flops, every cycle" if flops[name]["every"] else "flops, gated"
            unit = unit_of(name)
        elif GATE.match(cell):
            klass, unit = "clock gates", owner(name)
        elif name in clock_cells:
            klass, unit = "clock buffers", owner(name)
        elif PASSIVE.match(cell):
            klass, unit = "fill, decap, ties", "top"
        else:
            klass = "combinational"
            unit = comb_unit.get(name) or reach(name)
        table[unit][klass] += total
        counts[unit][klass] += 1

    # register groups
    registers = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "clock": 0.0, "q": 0.0,
                                                "gates": set(), "enable": False, "domain": None})
    for name, flop in flops.items():
        group = registers[register_of(name)]
        group["bits"] += 1
        group["power"] += power[name][1][3] if name in power else 0.0
        group["clock"] += flop["clock"]
        group["q"] += flop["q_rate"]
        group["domain"] = flop["domain"]
        if flop["gate"]:
            group["gates"].add(flop["gate"])
        group["enable"] |= "$_DFFE_" in name or "$_SDFFE" in name or "$_ALDFFE" in name

    gates = {}
    for name, (cell, pins) in instances.items():
        if GATE.match(cell):
            gclk = rate(name, "GCLK")
            clk = rate(name, "CLK")
            gates[name] = {"duty": gclk / clk if clk else 0.0, "unit": owner(name),
                           "flops": sum(below[name].values()),
                           "power": power[name][1][3] if name in power else 0.0}
    return table, counts, flops, registers, gates, root_rate


def rows_by_unit(table, counts, classes):
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    out = []
    for unit in units:
        out.append([unit] + [table[unit].get(klass, 0.0) * 1e3 for klass in classes]
                   + [sum(table[unit].values()) * 1e3])
    return out


def rst_table(header, rows, formats):
    cells = [[format_cell(value, fmt) for value, fmt in zip(row, formats)] for row in rows]
    widths = [max(len(str(h)), *(len(row[i]) for row in cells)) for i, h in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(w) if i == 0 else value.rjust(w)
                               for i, (value, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def format_cell(value, fmt):
    if fmt == "s":
        return str(value)
    return format(value, fmt)


CLASSES = ["flops, every cycle", "flops, gated", "clock gates", "clock buffers", "combinational",
           "SRAMs", "fill, decap, ties"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--json", help="write the figures here as well")
    parser.add_argument("--registers", type=int, default=40, help="rows of the register table")
    args = parser.parse_args()
    try:
        netlist = parse_netlist(args.netlist)
        power = parse_power(args.power)
        activity = parse_activity(args.activity)
        table, counts, flops, registers, gates, root_rate = analyse(netlist, power, activity)
    except (ParseError, OSError, KeyError) as error:
        print(f"POWER ANALYSIS FAIL: {error}")
        return 1

    total = sum(sum(unit.values()) for unit in table.values()) * 1e3
    print(f"total power {total:.3f} mW over {len(power)} instances")
    print()
    print("Power by unit and class (mW)")
    print()
    header = ["unit"] + CLASSES + ["total"]
    print(rst_table(header, rows_by_unit(table, counts, CLASSES), ["s"] + [".3f"] * (len(CLASSES) + 1)))
    print()
    class_totals = [sum(table[unit].get(klass, 0.0) for unit in table) * 1e3 for klass in CLASSES]
    class_counts = [sum(counts[unit].get(klass, 0) for unit in counts) for klass in CLASSES]
    print(rst_table(["class", "cells", "mW", "share"],
                    [[klass, count, value, 100 * value / total]
                     for klass, count, value in zip(CLASSES, class_counts, class_totals)],
                    ["s", "d", ".3f", ".1f"]))
    print()
    # flops by domain and clocking
    domain_rows = []
    for domain in ["CCLK", "SCLK", "DCLK", "PCLK"]:
        members = [f for f in flops.values() if f["domain"] == domain]
        every = [f for f in members if f["every"]]
        gated = [f for f in members if not f["every"]]
        mean_gated = sum(f["clock"] for f in gated) / len(gated) if gated else 0.0
        domain_rows.append([domain, len(members), len(every), len(gated), 100 * mean_gated])
    print("Flops by domain: clocked in every cycle or gated, and the gated flops' mean clock duty (%)")
    print()
    print(rst_table(["domain", "flops", "every cycle", "gated", "gated duty %"], domain_rows,
                    ["s", "d", "d", "d", ".1f"]))
    print()
    # registers clocked every cycle, largest power first
    every_cycle = [(name, group) for name, group in registers.items() if not group["gates"]]
    every_cycle.sort(key=lambda item: -item[1]["power"])
    print(f"Registers clocked in every cycle, by power (first {args.registers} of {len(every_cycle)}); "
          "data is the Q toggle rate as a share of clock cycles, enable says whether the RTL gives one")
    print()
    rows = [[name, group["domain"], group["bits"], group["power"] * 1e3, 100 * group["q"] / group["bits"],
             "yes" if group["enable"] else "no"] for name, group in every_cycle[:args.registers]]
    print(rst_table(["register", "clock", "bits", "mW", "data %", "enable"], rows,
                    ["s", "s", "d", ".3f", ".2f", "s"]))
    print()
    # gated registers grouped by gate duty
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for gate in gates.values():
        entry = by_unit[gate["unit"]]
        entry[0] += 1
        entry[1] += gate["duty"] * gate["flops"]
        entry[2] += gate["power"]
        entry[3] += gate["flops"]
    print("Clock gates by unit: gates, flops below them, their flops' mean clock duty (%), gate power")
    print()
    rows = [[unit, entry[0], entry[3], 100 * entry[1] / entry[3] if entry[3] else 0.0, entry[2] * 1e3]
            for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][3])]
    print(rst_table(["unit", "gates", "flops below", "duty %", "mW"], rows, ["s", "d", "d", ".1f", ".3f"]))
    if args.json:
        result = {"total_mw": total,
                  "by_class_mw": dict(zip(CLASSES, class_totals)),
                  "by_unit_mw": {unit: {klass: value * 1e3 for klass, value in classes.items()}
                                 for unit, classes in table.items()},
                  "flops": {domain: {"all": row[1], "every_cycle": row[2], "gated": row[3]}
                            for domain, *_ in [r[:1] for r in domain_rows] for row in domain_rows
                            if row[0] == domain},
                  "registers_every_cycle": [{"register": name, "clock": group["domain"], "bits": group["bits"],
                                             "mw": group["power"] * 1e3,
                                             "data_pct": 100 * group["q"] / group["bits"],
                                             "enable": group["enable"]} for name, group in every_cycle],
                  "gates": gates}
        pathlib.Path(args.json).write_text(json.dumps(result, indent=1, default=list))
    print()
    print("POWER ANALYSIS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
