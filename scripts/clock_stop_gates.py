#!/usr/bin/env python3
"""Run the clock-stop stimulus with a phase monitor on every clock gate, on RTL and netlist."""
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

MONITOR = "tb/clock_stop/gate_phase_monitor.sv"
GATE_MODEL = "tb/scan/clock_gate_cells.v"
GLITCHY_GATE_MODEL = "tb/clock_stop/glitchy_gate_cells.v"
SHORT_BENCH = "tb/clock_stop/gate_stop_tb.sv"


def defines_gate(paths):
    pattern = re.compile(r"^\s*module\s+sg13g2_slgcp_1\b", re.M)
    return any(pathlib.Path(path).is_file() and pattern.search(pathlib.Path(path).read_text()) for path in paths)


def run(name, simulator, files, top, plusargs, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", top, *plusargs]
    log_path = folder / "run.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text()
    phases = re.findall(r"^gate phases: .*$", text, re.M)
    phases += re.findall(r"^(?:FIGURE .*|BENCH \w+|run \w+: .*)$", text, re.M)
    violations = re.findall(r"gated clock: .*$", text, re.M)
    passed = result.returncode == 0 and "GATE PHASES PASS" in text
    return passed, phases, violations, log_path


# The bench's own verdict is printed beside the monitor's but not judged here.
def report(name, passed, phases, violations, log_path):
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({log_path})")
    for line in phases + violations[:5]:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator-rtl", required=True)
    parser.add_argument("--simulator-netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    parser.add_argument("--netlist", help="netlist to run besides the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell and macro models for the netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models for the RTL")
    parser.add_argument("--test", default="clock_stop")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of the bench run, such as clock periods")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]
    bench_files = [*[f"+incdir+{folder}" for folder in bench.get("inc", [])], *bench["files"]]
    missing = [path for path in bench["files"] if not pathlib.Path(path).is_file()]
    gate_model = [] if defines_gate(bench["files"]) else [GATE_MODEL]
    plusargs = [f"+test={arguments.test}", "+require_all_gates", *arguments.plusargs]
    failures = []

    # the bench's clock-stop run on the RTL, then on the netlist
    runs = [("rtl", arguments.simulator_rtl, [*arguments.rtl, *arguments.macros, *gate_model])]
    if arguments.netlist:
        runs.append(("netlist", arguments.simulator_netlist, [*arguments.cells, *gate_model, arguments.netlist]))
    for name, simulator, design_files in runs:
        if missing:
            print(f"{name}: FAIL, the bench is missing ({' '.join(missing)})")
            failures.append(name)
            continue
        result = run(name, simulator, [*design_files, MONITOR, *bench_files], bench["top"], plusargs, out)
        report(f"{name} {arguments.test}", *result)
        if not result[0]:
            failures.append(name)

    # The gates alone under random stops, once with the kit's gate and once with one that
    # lacks its latch. The second must fail, or the monitor sees nothing.
    short_rtl = [*arguments.rtl, *arguments.macros, MONITOR, SHORT_BENCH]
    result = run("gates", arguments.simulator_rtl, [*short_rtl, GATE_MODEL], "gate_stop_tb", [], out)
    report("rtl gates under random stops", *result)
    if not result[0]:
        failures.append("gates")
    result = run("glitchy", arguments.simulator_rtl, [*short_rtl, GLITCHY_GATE_MODEL], "gate_stop_tb", [], out)
    if result[0] or not result[2]:
        report("self-test with a gate without its latch", *result)
        failures.append("self-test")
    else:
        print(f"self-test: a gate without its latch fails as it must ({result[2][0]})")

    if failures:
        sys.exit(f"clock-stop gates: FAIL ({', '.join(failures)})")
    print("clock-stop gates: PASS")


if __name__ == "__main__":
    main()
