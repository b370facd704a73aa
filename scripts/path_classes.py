#!/usr/bin/env python3
"""Group the setup paths of a timing report into classes, from unit to unit, as a table.

The report holds one path per endpoint (scripts/path_classes.tcl). A class is the pair of the
launching and the capturing unit, each the first two levels of the instance path, with bit
and generate indices folded. Every path must be read, or the script fails.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import ReportError, read_paths, table  # noqa: E402


def unit(name):
    if "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    levels = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    return ".".join(levels[:2])


def compare(classes, others, arguments):
    worst_other = {}
    for path in others:
        key = (path["group"], unit(path["start"]), unit(path["end"]))
        worst_other[key] = min(worst_other.get(key, path["slack"]), path["slack"])
    rows = []
    for key, members in classes.items():
        worst = min(path["slack"] for path in members)
        if worst >= arguments.near:
            continue
        levels = min(members, key=lambda path: path["slack"])["levels"]
        if key in worst_other:
            other, gain = f"{worst_other[key]:+.3f}", f"{worst_other[key] - worst:+.3f}"
        else:
            other, gain = "none listed", "n/a"
        rows.append([key[1], key[2], levels, f"{worst:+.3f}", other, gain])
    rows.sort(key=lambda row: float(row[3]))
    print(f"{arguments.title}: classes under {arguments.near} ns in {arguments.report.name}, "
          f"against {arguments.against.name}\n")
    print(table(["from", "to", "levels", "worst (ns)", "against (ns)", "gain (ns)"], rows))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--near", type=float, default=0.3, help="slack under which a path is near (ns)")
    parser.add_argument("--title", default="Setup path classes, slow corner")
    parser.add_argument("--against", type=Path,
                        help="second report: for each near class, its worst slack there and the gain")
    arguments = parser.parse_args()
    try:
        paths = read_paths(arguments.report)
        others = read_paths(arguments.against) if arguments.against else None
    except ReportError as error:
        print(f"path_classes: FAIL {error}", file=sys.stderr)
        return 1
    classes = {}
    for path in paths:
        key = (path["group"], unit(path["start"]), unit(path["end"]))
        classes.setdefault(key, []).append(path)
    if others is not None:
        return compare(classes, others, arguments)
    rows = []
    for (group, start, end), members in classes.items():
        worst = min(members, key=lambda path: path["slack"])
        near = sum(1 for path in members if path["slack"] < arguments.near)
        rows.append([group, start, end, len(members), near, worst["levels"], f"{worst['slack']:+.3f}",
                     worst["start"], worst["end"]])
    rows.sort(key=lambda row: float(row[6]))
    print(f"{arguments.title}: {len(paths)} endpoints in {len(rows)} classes\n")
    print(table(["group", "from", "to", "endpoints", f"under {arguments.near}", "levels", "worst (ns)",
                 "worst startpoint", "worst endpoint"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
