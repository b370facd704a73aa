#!/usr/bin/env python3
"""Copy an SDF file with its delays scaled, a bad input for the timed simulation's self-test."""
import argparse
import re

VALUE = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
TRIPLE = re.compile(r"\([-\d.:eE+]*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    # timing check limits stay as they are, only the delays of paths and wires change
    scale = lambda match: VALUE.sub(lambda value: f"{float(value.group(0)) * arguments.factor:.4f}", match.group(0))
    scaled = 0
    lines = []
    for line in open(arguments.source):
        if re.match(r"\s*\((IOPATH|INTERCONNECT) ", line):
            line = TRIPLE.sub(scale, line)
            scaled += 1
        lines.append(line)
    if not scaled:
        raise SystemExit(f"scale sdf: no delay in {arguments.source}")
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"scale sdf: {scaled} delays times {arguments.factor} in {arguments.target}")


if __name__ == "__main__":
    main()
