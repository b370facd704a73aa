#!/usr/bin/env python3
"""Writes the design description of a patched copy of the project with every path taken from the
project's root, for the sign-off command, which runs from the root. A bench run whose case the
project's own tests/cases lacks reads the copy's cases. The other runs keep their plusargs, so
they keep their names, and read the project's cases, which the copy holds unchanged."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the patched copy's folder, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    copy = pathlib.PurePosixPath(args.copy)
    design = json.loads((pathlib.Path(args.copy) / "design.json").read_text())

    def moved(path):
        return str(copy / path) if path != "." else str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    cases = "+cases=%s" % (copy / "tests" / "cases")
    runs = []
    moved_runs = 0
    for plusargs in bench["plusargs"]:
        if "+cases=" in plusargs:
            sys.exit("eco design: a run of the copy already names its cases folder: %s" % plusargs)
        # cases named by +case=NAME and by +then=NAME:...,NAME:...
        named = []
        for word in plusargs.split():
            if word.startswith("+case="):
                named.append(word.split("=", 1)[1])
            elif word.startswith("+then="):
                named += [entry.split(":")[0] for entry in word.split("=", 1)[1].split(",")]
        new = [name for name in named if not (pathlib.Path("tests/cases") / name).is_dir()]
        for name in new:
            if not (pathlib.Path(args.copy) / "tests" / "cases" / name).is_dir():
                sys.exit("eco design: no case %s in the copy" % name)
        if new:
            plusargs = "%s %s" % (plusargs, cases)
            moved_runs += 1
        runs.append(plusargs)
    bench["plusargs"] = runs
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["flow"]["config"] = moved(design["flow"]["config"])

    missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit("eco design: missing in the copy: %s" % " ".join(missing))
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print("eco design: %d RTL files, %d bench runs, %d of them on the copy's cases" % (
        len(design["files"]), len(bench["plusargs"]), moved_runs))


if __name__ == "__main__":
    main()
