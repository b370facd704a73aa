#!/usr/bin/env python3
"""Print the [power] feed points of the block for the sign-off configuration.

The chip's supply reaches the block through its own TopMetal2 grid, which is not known
here. We assume horizontal TopMetal2 straps every PITCH um, joined by vias to every
full-height TopMetal1 strap of the same net that they cross, and feed the static drop
analysis at those crossings instead of along the whole strap.
"""
import argparse
import pathlib
import re
import sys


def full_height_straps(def_path):
    straps = {}
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            shape = re.search(r"TopMetal1\s+\d+\s+\+\s+SHAPE STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", line)
            if shape:
                x1, y1, x2, y2 = map(int, shape.groups())
                if x1 == x2:
                    straps.setdefault(net, []).append((x1 / 1000.0, y1 / 1000.0, y2 / 1000.0))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=250.0, help="TopMetal2 strap pitch in um")
    parser.add_argument("--update", metavar="CONFIG", help="replace the [power.sources] table of this configuration")
    arguments = parser.parse_args()

    straps = full_height_straps(arguments.def_path)
    if not straps.get("VDD") or not straps.get("VSS"):
        sys.exit("no TopMetal1 straps of VDD and VSS in " + arguments.def_path)
    bottom = min(y1 for net in straps.values() for _, y1, _ in net)
    top = max(y2 for net in straps.values() for _, _, y2 in net)

    rows = []
    y = bottom + arguments.pitch / 2.0
    while y < top:
        rows.append(round(y, 2))
        y += arguments.pitch

    lines = ["[power.sources]",
             f"# written by scripts/power_sources.py, TopMetal2 pitch {arguments.pitch:g} um"]
    for net in ("VDD", "VSS"):
        points = [f'["TopMetal1", {x:.2f}, {row:.2f}]' for x, y1, y2 in sorted(straps[net])
                  for row in rows if y1 <= row <= y2 and (y2 - y1) > 0.9 * (top - bottom)]
        if not points:
            sys.exit(f"no {net} strap crosses a TopMetal2 row at a {arguments.pitch:g} um pitch")
        lines.append(f"{net} = [" + ", ".join(points) + "]")
    block = "\n".join(lines) + "\n"

    # The table is replaced in place, with whatever comment lines open it.
    if arguments.update:
        path = pathlib.Path(arguments.update)
        text = path.read_text()
        pattern = re.compile(r"^\[power\.sources\]\n(?:#.*\n)*(?:(?:VDD|VSS) = .*\n)+", re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"no single [power.sources] table of VDD and VSS in {path}")
        path.write_text(pattern.sub(lambda match: block, text))
        print(f"{path}: {len(lines) - 2} nets, {sum(line.count('TopMetal1') for line in lines[2:])} feed points")
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
