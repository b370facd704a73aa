#!/usr/bin/env python3
"""Compare the die, the block pins and the macro placements of two routed DEF files."""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (die and pins and components):
        raise ValueError(f"{path}: no DIEAREA, PINS or COMPONENTS section")
    pin_shapes = {name: " ".join(body.split())
                  for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", pins.group(1), re.M | re.S)}
    macros = {name: (master, " ".join(body.split()))
              for name, master, body in re.findall(r"^\s*- (\S+) (RM_IHPSG13_\S+)(.*?);",
                                                   components.group(1), re.M | re.S)}
    if not pin_shapes or not macros:
        raise ValueError(f"{path}: no pins or no macros")
    return {"die": {"DIEAREA": die.group(0)}, "pins": pin_shapes, "macros": macros}


def differences(reference, layout):
    found = []
    for part in ("die", "pins", "macros"):
        names = set(reference[part]) | set(layout[part])
        for name in sorted(names):
            if reference[part].get(name) != layout[part].get(name):
                found.append(f"{part} {name}: {reference[part].get(name)} / {layout[part].get(name)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the release to keep")
    parser.add_argument("layout", help="DEF of the new layout")
    parser.add_argument("--self-test", action="store_true",
                        help="first move one pin of the layout by 0.48 um, which must be found")
    arguments = parser.parse_args()
    try:
        reference = read_def(arguments.reference)
        layout = read_def(arguments.layout)
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan comparison: FAIL, {error}")

    if arguments.self_test:
        moved = dict(layout["pins"])
        name = sorted(moved)[0]
        moved[name] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 480} ", moved[name], count=1)
        if not differences(reference, {**layout, "pins": moved}):
            sys.exit("floorplan comparison: FAIL, self-test: a moved pin was not found")
        print(f"floorplan comparison: self-test found pin {name} moved")

    found = differences(reference, layout)
    for line in found[:20]:
        print(f"  {line}")
    if found:
        sys.exit(f"floorplan comparison: FAIL, {len(found)} differences")
    print(f"floorplan comparison: PASS, the die, {len(layout['pins'])} pins and "
          f"{len(layout['macros'])} macros are equal")


if __name__ == "__main__":
    main()
