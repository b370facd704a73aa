#!/usr/bin/env python3
"""Port timing of the hand-off models against the interface budgets, as reStructuredText tables."""
import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

CORNERS = ("slow", "typ", "fast")
CLOCK_PINS = ("cclk", "sclk", "dclk", "pclk")

# edges and load at which the tables are read
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1

# port groups: mode, name patterns, the clock pins their arcs may relate to
GROUPS = (
    ("func", "smp_valid, smp_i, smp_q", ("smp_*",), ("sclk",)),
    ("func", "sym_valid, sym_i, sym_q, sym_sof, sym_pilot, sym_ready", ("sym_*",), ("dclk",)),
    ("func", "apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata", ("apb_*",), ("pclk",)),
    ("shift", "scan_in", ("scan_in[*",), CLOCK_PINS),
    ("shift", "scan_en", ("scan_en",), CLOCK_PINS),
    ("shift", "scan_mode", ("scan_mode",), CLOCK_PINS),
    ("shift", "rst_n", ("rst_n",), CLOCK_PINS),
    ("shift", "scan_out", ("scan_out[*",), CLOCK_PINS),
)

# margin that a row must leave the chip at every corner (ns)
REQUIRED = {("scan_en", "hold"): 0.1}


# Liberty reader: groups, simple and complex attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 3
                continue
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                child.update(kind=name, arguments=arguments)
                node["groups"].append(child)
            else:
                node["attributes"].setdefault(name, []).append(arguments)
                position += 1
        return node

    if tokens[0] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    position = 5
    library = group_body()
    library["arguments"] = [tokens[2].strip('"')]
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    at = min(max(at, points[0]), points[-1])
    for index in range(len(points) - 1):
        if points[index + 1] >= at:
            weight = (at - points[index]) / (points[index + 1] - points[index])
            return values[index] + weight * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates, load):
    values = numbers(table["attributes"]["values"][0])
    template = templates.get(table["arguments"][0])
    if template is None:
        return values[0]
    variables = [template["attributes"].get(f"variable_{index}") for index in (1, 2)]
    indexes = [numbers(template["attributes"][f"index_{index}"][0]) if f"index_{index}" in template["attributes"] else None
               for index in (1, 2)]

    def point(variable):
        if variable in ("related_pin_transition", "input_net_transition"):
            return CLOCK_SLEW
        if variable == "constrained_pin_transition":
            return DATA_SLEW
        if variable == "total_output_net_capacitance":
            return load
        raise ValueError(f"table variable {variable}")

    if indexes[1] is None:
        return interpolate(indexes[0], values, point(variables[0]))
    columns = len(indexes[1])
    rows = [interpolate(indexes[1], values[row * columns:(row + 1) * columns], point(variables[1]))
            for row in range(len(indexes[0]))]
    return interpolate(indexes[0], rows, point(variables[0]))


def model_arcs(path, load):
    library = parse_liberty(path)
    templates = {group["arguments"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [child for child in group["groups"] if child["kind"] == "pin"]
    arcs = {}
    for pin in pins:
        name = pin["arguments"][0]
        entries = arcs.setdefault(name, {"direction": pin["attributes"].get("direction"), "arcs": []})
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            tables = {table["kind"]: table_value(table, templates, load) for table in timing["groups"]
                      if table["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            entries["arcs"].append({
                "related": timing["attributes"].get("related_pin"),
                "type": timing["attributes"].get("timing_type"),
                "early": "sdf_cond" in timing["attributes"],
                "tables": tables,
            })
    return arcs


def binding(entries, port, mode, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for name in names) \
                and mode in entry.get("modes", [mode]):
            return entry[key]
    raise ValueError(f"no {key} in the limits for {port} in {mode}")


def clock_limits(limits, mode, pin, periods):
    for entry in limits["timing"]["clock"]:
        if mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(pin.upper(), name) for name in entry["name"]):
            # a functional clock may run faster than the limit's longest period
            period = periods.get(pin, entry["period_ns"]) if mode == "func" else entry["period_ns"]
            return period, entry["uncertainty_ns"]
    raise ValueError(f"no clock in the limits for {pin} in {mode}")


def period_setting(text):
    pin, _, value = text.partition("=")
    if pin not in CLOCK_PINS or not value:
        raise argparse.ArgumentTypeError(f"{text}: not PIN=NS with PIN one of {', '.join(CLOCK_PINS)}")
    return pin, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--limits", default="signoff/maloja_sync.limits.toml")
    parser.add_argument("--update", help="document whose generated block is replaced")
    parser.add_argument("--design", default="design.json",
                        help="design description whose clock periods the functional tables use")
    parser.add_argument("--period", type=period_setting, action="append", default=[],
                        help="PIN=NS: a functional clock's period, in place of the design description's")
    arguments = parser.parse_args()
    try:
        design = json.loads(pathlib.Path(arguments.design).read_text())
        periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"port timing: FAIL, no clock periods in {arguments.design} ({error})")
    if sorted(periods) != sorted(CLOCK_PINS):
        sys.exit(f"port timing: FAIL, {arguments.design} has clocks {', '.join(sorted(periods))}")
    periods.update(arguments.period)

    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    ports = limits["timing"]["port"]
    load = binding(ports, "*", "func", "load_ff") / 1000.0
    handoff = pathlib.Path(arguments.handoff)
    models = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            name = f"maloja_sync_{corner}.lib" if mode == "func" else f"maloja_sync_shift_{corner}.lib"
            models[mode, corner] = model_arcs(handoff / name, load)

    # clock insertion of each clock pin, earliest and latest, in each model
    insertion = {}
    for (mode, corner), arcs in models.items():
        for pin in CLOCK_PINS:
            for arc in arcs.get(pin, {"arcs": []})["arcs"]:
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    insertion[mode, corner, pin, arc["type"][:3]] = arc["tables"]["cell_rise"]
            if (mode, corner, pin, "min") not in insertion or (mode, corner, pin, "max") not in insertion:
                sys.exit(f"port timing: {mode} {corner} model has no clock insertion on {pin}")

    rows = []
    failures = []
    for mode, label, patterns, clock_pins in GROUPS:
        members = [name for name in models[mode, "slow"]
                   if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
        if not members:
            sys.exit(f"port timing: no port of {label} in the {mode} models")
        for direction, checks in (("input", (("setup", "setup_rising", False), ("hold", "hold_rising", True))),
                                  ("output", (("clock to output", "rising_edge", False),
                                              ("clock to output, min", "rising_edge", True)))):
            group = [name for name in members if models[mode, "slow"][name]["direction"] == direction]
            if not group:
                continue
            for check, timing_type, early in checks:
                values = {}
                margins = {}
                budget_text = ""
                for corner in CORNERS:
                    worst = None
                    margin = None
                    for name in group:
                        for arc in models[mode, corner][name]["arcs"]:
                            if arc["type"] != timing_type or arc["related"] not in clock_pins:
                                continue
                            if direction == "output" and arc["early"] != early:
                                continue
                            tables = [arc["tables"][key] for key in
                                      (("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall"))
                                      if key in arc["tables"]]
                            if not tables:
                                continue
                            value = min(tables) if early else max(tables)
                            pin = arc["related"]
                            period, (hold_uncertainty, setup_uncertainty) = clock_limits(limits, mode, pin, periods)
                            lowest, highest = binding(ports, name, mode, f"{direction}_ns")
                            # What the chip has left when its tree is balanced to the block's
                            # registers. The model's arcs count from the clock pin, so the
                            # insertion is added back, the latest or earliest as is worse.
                            earliest = insertion[mode, corner, pin, "min"]
                            latest = insertion[mode, corner, pin, "max"]
                            if direction == "input" and not early:
                                left = period - setup_uncertainty - highest - (value + latest)
                                budget_text = f"input {highest:g} of {period:g}"
                            elif direction == "input":
                                left = lowest + earliest - value - hold_uncertainty
                                budget_text = f"input min {lowest:g}"
                            elif not early:
                                left = period - setup_uncertainty - highest - (value - earliest)
                                budget_text = f"output {highest:g} of {period:g}"
                            else:
                                left = value - latest + lowest - hold_uncertainty
                                budget_text = f"output min {lowest:g}"
                            if worst is None or (value < worst if early and direction == "output" else value > worst):
                                worst = value
                            margin = left if margin is None else min(margin, left)
                    if worst is None:
                        sys.exit(f"port timing: no {timing_type} arc of {label} in the {mode} {corner} model")
                    values[corner] = worst
                    margins[corner] = margin
                tightest = min(CORNERS, key=lambda corner: margins[corner])
                required = REQUIRED.get((label, check), 0.0)
                if margins[tightest] < 0:
                    failures.append(f"{label} {check} misses its budget by {-margins[tightest]:.3f} ns at {tightest}")
                elif margins[tightest] < required:
                    failures.append(f"{label} {check} leaves {margins[tightest]:.3f} ns at {tightest}, "
                                    f"under the {required:g} ns it needs")
                timed = sorted({re.sub(r"\[\d+\]$", "", name) for name in group for arc in models[mode, "slow"][name]["arcs"]
                                if arc["type"] == timing_type and arc["related"] in clock_pins})
                pins = sorted({arc["related"] for name in group for arc in models[mode, "slow"][name]["arcs"]
                               if arc["type"] == timing_type and arc["related"] in clock_pins})
                rows.append((mode, ", ".join(f"``{name}``" for name in timed), ", ".join(f"``{pin}``" for pin in pins),
                             check, *[f"{values[corner]:.3f}" for corner in CORNERS], budget_text,
                             f"{margins[tightest]:.3f} ({tightest})"))

    lines = [f".. Generated by scripts/port_timing_table.py from the timing models in {arguments.handoff}.",
             "   Make the hand-off views and run the script again instead of editing these tables."]
    for mode, title in (("func", "Functional mode"), ("shift", "Shift mode")):
        lines += ["",
                  f".. list-table:: {title}",
                  "   :header-rows: 1",
                  "",
                  "   * - ports",
                  "     - clock pin",
                  "     - arc",
                  *[f"     - {corner} (ns)" for corner in CORNERS],
                  "     - budget (ns)",
                  "     - left to the chip (ns)"]
        for row in rows:
            if row[0] == mode:
                lines.append(f"   * - {row[1]}")
                lines += [f"     - {cell}" for cell in row[2:]]

    # The two modes share one clock tree, so the insertion is listed once when they agree.
    same = all(abs(insertion["func", corner, pin, end] - insertion["shift", corner, pin, end]) < 0.0005
               for corner in CORNERS for pin in CLOCK_PINS for end in ("min", "max"))
    lines += ["",
              ".. list-table:: Clock insertion, earliest to latest register",
              "   :header-rows: 1",
              "",
              "   * - clock pin",
              *[f"     - {corner} (ns)" for corner in CORNERS]]
    for mode in (("func",) if same else ("func", "shift")):
        for pin in CLOCK_PINS:
            lines.append(f"   * - ``{pin}``" + ("" if same else f", {mode}"))
            lines += [f"     - {insertion[mode, corner, pin, 'min']:.3f} to {insertion[mode, corner, pin, 'max']:.3f}"
                      for corner in CORNERS]
    table = "\n".join(lines) + "\n"

    # The tables stand between two comment lines of the document, which stay.
    if arguments.update:
        document = pathlib.Path(arguments.update)
        text = document.read_text()
        pattern = re.compile(r"(^\.\. port timing tables\n).*?(^\.\. end of port timing tables\n)", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"port timing: {document} needs exactly one pair of port timing table comments")
        document.write_text(pattern.sub(lambda match: match.group(1) + "\n" + table + "\n" + match.group(2), text))
    else:
        sys.stdout.write(table)
    for failure in failures:
        print(f"port timing: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
