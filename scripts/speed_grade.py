#!/usr/bin/env python3
"""Write a copy of a commit of the project with the 150 MHz speed grade's clocks, for analysis.

The copy holds the commit's files with these changes, each of which must match exactly once:
  constraints/func.sdc   CCLK 6.667 ns and SCLK 10.0 ns; the scan ports' budgets stay at their
                         release 2.0 values in nanoseconds (a quarter of 7.407 ns, and a quarter
                         of each chain clock's release 2.0 period)
  design.json            the same two periods and targets
  mk/bench.mk            the bench's core period
  signoff/maloja_sync.toml  the grade's goals (period_ns at most 6.667, power_mw at most 41.4)
                         and the power workload with SCLK at 10.0 ns
With --flow, the copy's build/flow is a copy of that folder (a routed release 2.0 layout), so
that nothing run in the copy can write to it; otherwise the copy's build folder starts empty.
"""

import argparse
import io
import json
import pathlib
import shutil
import subprocess
import sys
import tarfile

CCLK_NS = 6.667
SCLK_NS = 10.0
RELEASE_PERIODS = {"CCLK": 7.407, "SCLK": 11.111, "DCLK": 8.0, "PCLK": 20.0}
POWER_GOAL_MW = 41.4

SDC_CHANGES = [
    ("set cclk_period 7.407\n", f"set cclk_period {CCLK_NS}\n"),
    ("set sclk_period 11.111\n", f"set sclk_period {SCLK_NS}\n"),
    ("set scan_budget [expr {0.25 * $cclk_period}]\n",
     f"set scan_budget [expr {{0.25 * {RELEASE_PERIODS['CCLK']}}}]\n"),
    ("set chain_budget [expr {0.25 * [get_property [get_clocks $chain_clock] period]}]\n",
     "set chain_budget [expr {0.25 * [dict get {"
     + " ".join(f"{name} {period}" for name, period in RELEASE_PERIODS.items())
     + "} $chain_clock]}]\n"),
]
BENCH_CHANGES = [("BENCH_PERIOD_NS := 7.407\n", f"BENCH_PERIOD_NS := {CCLK_NS}\n")]
SIGNOFF_CHANGES = [
    ('workload = "test=workload"\n', f'workload = "test=workload +sclk_ns={SCLK_NS}"\n'),
    ('[[goal]]\nfigure = "power_mw"\nmax = 37.3\n',
     f'[[goal]]\nfigure = "power_mw"\nmax = {POWER_GOAL_MW}\n\n'
     f'[[goal]]\nfigure = "period_ns"\nmax = {CCLK_NS}\n'),
]


class GradeError(Exception):
    pass


def replace_once(path, changes):
    text = path.read_text()
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            raise GradeError(f"{path}: {old.strip()!r} is found {count} times, not once")
        text = text.replace(old, new)
    path.write_text(text)


def set_clocks(path):
    design = json.loads(path.read_text())
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in (("cclk", CCLK_NS), ("sclk", SCLK_NS)):
        if port not in clocks:
            raise GradeError(f"{path}: no clock {port}")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    if design["clocks"][0]["port"] != "cclk":
        raise GradeError(f"{path}: the first clock is not cclk")
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--commit", default="HEAD", help="commit to copy")
    parser.add_argument("--out", required=True, help="folder of the copy; emptied first")
    parser.add_argument("--flow", help="routed layout folder to copy as the copy's build/flow")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", arguments.commit],
                             check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(out)
    try:
        replace_once(out / "constraints/func.sdc", SDC_CHANGES)
        replace_once(out / "mk/bench.mk", BENCH_CHANGES)
        replace_once(out / "signoff/maloja_sync.toml", SIGNOFF_CHANGES)
        set_clocks(out / "design.json")
    except GradeError as error:
        sys.exit(f"speed grade copy: FAIL, {error}")
    (out / "build").mkdir()
    if arguments.flow:
        flow = pathlib.Path(arguments.flow).resolve()
        if not (flow / "final.def").is_file():
            sys.exit(f"speed grade copy: FAIL, {flow} holds no routed layout")
        shutil.copytree(flow, out / "build/flow", symlinks=True)
    print(f"speed grade copy of {arguments.commit} in {out}: CCLK {CCLK_NS} ns, SCLK {SCLK_NS} ns")


if __name__ == "__main__":
    main()
