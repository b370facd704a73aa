#!/usr/bin/env python3
"""Size of an ECO: cells and nets of its routed DEF against the release's."""
import argparse
import collections
import hashlib
import pathlib
import re

FILL = re.compile(r"sg13g2_(fill|decap)_")
# flops, clock gates and the buffers behind new gates, which join the clock tree
CLOCK_CELLS = r"sg13g2_(s?dfrbp|slgcp)"


def read_def(path):
    """Components as name: (cell, x, y, orientation), and a digest of each net's pins and wires."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, cell, x, y, orientation = match.groups()
                    components[name] = (cell, int(x), int(y), orientation)
            else:
                name = text.split()[1]
                nets[name] = hashlib.sha1(text.encode()).hexdigest()
    if not components or not nets:
        raise SystemExit(f"eco size: FAIL, {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="routed DEF of the release")
    parser.add_argument("eco", help="routed DEF of the ECO")
    parser.add_argument("--patch-report", required=True, help="report of the functional patch, with its cells by type")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before, before_nets = read_def(arguments.release)
    after, after_nets = read_def(arguments.eco)

    counts = collections.Counter()
    added_types = collections.Counter()
    removed_types = collections.Counter()
    removed_names = []
    clock_names = []
    for name, (cell, x, y, orientation) in after.items():
        kind = "fill" if FILL.match(cell) else "logic"
        if name not in before:
            counts[f"{kind} added"] += 1
            if kind == "logic":
                added_types[cell] += 1
                if re.match(CLOCK_CELLS, cell) or name.startswith("eco2_clkbuf"):
                    clock_names.append(name)
            continue
        old_cell, old_x, old_y, old_orientation = before[name]
        if old_cell != cell:
            counts[f"{kind} resized"] += 1
        if (old_x, old_y, old_orientation) != (x, y, orientation):
            counts[f"{kind} moved"] += 1
    for name, (cell, *_) in before.items():
        if name not in after:
            kind = "fill" if FILL.match(cell) else "logic"
            counts[f"{kind} removed"] += 1
            if kind == "logic":
                removed_types[cell] += 1
                removed_names.append(name)
    rerouted = sum(1 for name, digest in after_nets.items() if before_nets.get(name) != digest)
    gone = sum(1 for name in before_nets if name not in after_nets)

    patch_types = []
    for line in pathlib.Path(arguments.patch_report).read_text().splitlines():
        match = re.match(r"^  (\S+) (\d+)$", line)
        if match:
            patch_types.append((match.group(1), int(match.group(2))))
    if not patch_types:
        raise SystemExit(f"eco size: FAIL, {arguments.patch_report} lists no cells")

    lines = [
        f"release {arguments.release}, ECO {arguments.eco}",
        "",
        "| what | logic cells | fill and decoupling cells |",
        "|---|---|---|",
    ]
    for change in ("added", "removed", "resized", "moved"):
        lines.append(f"| {change} | {counts[f'logic {change}']} | {counts[f'fill {change}']} |")
    lines += ["", f"nets with new pins or wires: {rerouted} of {len(after_nets)}; nets removed: {gone}", "",
              "cells the patch needs, by type:"]
    lines += [f"  {cell} {count}" for cell, count in patch_types]
    lines += ["", "logic cells added in all, by type (patch and repair):"]
    lines += [f"  {cell} {count}" for cell, count in sorted(added_types.items())]
    lines += ["", "logic cells removed, by type:"]
    lines += [f"  {cell} {count}" for cell, count in sorted(removed_types.items())]
    lines += ["", "logic cells removed, by name as sign-off prints it:"]
    lines += [f"  {name}" for name in sorted(name.replace("\\", "") for name in removed_names)]
    lines += ["", "cells added to the clock tree, by name as sign-off prints it:"]
    lines += [f"  {name}" for name in sorted(name.replace("\\", "") for name in clock_names)]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco2: size, {counts['logic added']} cells added, {counts['logic removed']} removed, "
          f"{counts['logic resized']} resized, {counts['logic moved']} moved, {rerouted} nets with new pins or wires, "
          f"{counts['fill removed']} fill cells removed and {counts['fill added']} added")


if __name__ == "__main__":
    main()
