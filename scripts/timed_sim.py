#!/usr/bin/env python3
"""Run the bench's clock-stop run on a routed netlist with back-annotated delays, one run a corner."""
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MONITOR = "tb/clock_stop/gate_phase_monitor.sv"
RESET_PROBE = "tb/timed/chip_reset_probe.sv"
PHASE_LIMIT = 0.45

# A timing check counts as explained in two cases. The first stage of every synchronizer
# takes another clock's signal at any phase, and the chip reset's release reaches the reset
# synchronizers at any phase. The chip reset's assertion clears flops at any phase too, so
# their loads can change next to a clock edge until the next edges of the slowest clock.
CROSSING = re.compile(r"\.stage1\$")
RESET_RELEASE = re.compile(r"reset_sync\.stage2\$")
RESET_CHECKS = ("recovery", "removal", "recrem")
RESET_WINDOW_NS = 25.0


def clock_periods(plusargs):
    periods = {}
    for name, key in (("CCLK", "period_ns"), ("SCLK", "sclk_ns"), ("DCLK", "dclk_ns"), ("PCLK", "pclk_ns")):
        for argument in plusargs:
            if argument.startswith(f"+{key}="):
                periods[name] = float(argument.split("=", 1)[1])
    return periods


# The root gates are judged against their own clock. The lag gate and the fine gates sit in
# several domains and are judged against CCLK, the shortest period, so their figure can
# only read low.
def phase_figure(lines, periods):
    shortest = None
    for line in lines:
        match = re.match(r"gate phases: (\w+) shortest high ([\d.]+) ns, shortest low ([\d.]+) ns", line)
        if not match:
            continue
        domain, high, low = match.group(1), float(match.group(2)), float(match.group(3))
        period = periods.get(domain, periods.get("CCLK"))
        if not period:
            continue
        share = min(high, low) / period
        if shortest is None or share < shortest[0]:
            shortest = (share, domain)
    return shortest


def read_checks(path, columns, unit_ps):
    if not path.is_file():
        return None
    rows = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise SystemExit(f"timed simulation: FAIL, unreadable timing check line in {path}: {line}")
        row = dict(zip(columns, fields))
        rows.append({
            "time": float(row["time"]) * unit_ps / 1000.0,
            "instance": row["instance"],
            "cell": row["cell"],
            "check": row["check"].lstrip("$"),
            "short": float(row["short"]) * unit_ps,
        })
    return rows


def classify(rows, reset_edges):
    assertions = [at for value, at in reset_edges if value == "0"]
    classes = {"crossing": [], "reset assertion": [], "other": []}
    for row in rows:
        name = row["instance"]
        if CROSSING.search(name) or (RESET_RELEASE.search(name) and row["check"] in RESET_CHECKS):
            classes["crossing"].append(row)
        elif any(0.0 <= row["time"] - at <= RESET_WINDOW_NS for at in assertions):
            classes["reset assertion"].append(row)
        else:
            classes["other"].append(row)
    return classes


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name.removeprefix("maloja_sync_tb.dut."))


def evaluate_corner(corner, arguments, plusargs):
    folder = pathlib.Path(arguments.out) / corner["name"]
    status_path = folder / "status.json"
    if not status_path.is_file():
        raise SystemExit(f"timed simulation: FAIL, no earlier run of {corner['name']} in {folder}")
    status = json.loads(status_path.read_text())
    return evaluate(corner["name"], folder / "run.log", folder / "timing_checks.txt", status["returncode"],
                    status["runtime"], arguments, plusargs)


def run_corner(corner, arguments, bench, plusargs):
    folder = pathlib.Path(arguments.out) / corner["name"]
    folder.mkdir(parents=True, exist_ok=True)
    checks_path = folder / "timing_checks.txt"
    checks_path.unlink(missing_ok=True)
    files = [*arguments.cells, arguments.netlist, MONITOR, RESET_PROBE,
             *[f"+incdir+{folder_name}" for folder_name in bench.get("inc", [])], *bench["files"]]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    simulator = corner["simulator"].replace("CHECKS_REPORT", str(checks_path))
    command = [*shlex.split(simulator), "-f", str(file_list), "--top", bench["top"], *plusargs]
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = folder / "run.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    runtime = time.monotonic() - start
    (folder / "status.json").write_text(json.dumps({"returncode": returncode, "runtime": runtime}) + "\n")
    return evaluate(corner["name"], log_path, checks_path, returncode, runtime, arguments, plusargs)


def evaluate(name, log_path, checks_path, returncode, runtime, arguments, plusargs):
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()
    # A run that was not annotated in full or did not end is broken, and its checks tell
    # nothing, not even to a self-test.
    broken = []
    if returncode is None:
        broken.append(f"timed out after {arguments.timeout} s")
    annotated = [line for line in lines if re.search(arguments.annotated, line)]
    if len(annotated) != arguments.delay_files:
        broken.append(f"{len(annotated)} of {arguments.delay_files} delay files annotated in full")

    failures = []
    if returncode:
        failures.append(f"simulator exit code {returncode}")

    verdicts = re.findall(r"^BENCH \w+$", text, re.M)
    last = verdicts[-1] if verdicts else "no bench verdict"
    if last != "BENCH PASS":
        failures.append(f"bench verdict: {last}")

    restart = re.findall(r"^FIGURE restart_cycles (\d+)$", text, re.M)
    if not restart:
        failures.append("no restart_cycles figure")
    elif int(restart[-1]) > arguments.restart_bound:
        failures.append(f"restart_cycles {restart[-1]} over {arguments.restart_bound}")

    phase_lines = re.findall(r"^gate phases: .*$", text, re.M)
    phases_pass = "GATE PHASES PASS" in text
    if not phases_pass:
        failures.append("gate phases: no GATE PHASES PASS")
    figure = phase_figure(phase_lines, clock_periods(plusargs))
    if figure is None:
        failures.append("no gate phase figure")
    elif figure[0] < PHASE_LIMIT:
        failures.append(f"gated phase of {figure[0]:.1%} under {PHASE_LIMIT:.0%}")

    reset_edges = re.findall(r"^chip reset: rst_n (\w) at ([\d.]+) ns$", text, re.M)
    reset_edges = [(value, float(at)) for value, at in reset_edges]
    rows = read_checks(checks_path, arguments.check_columns, arguments.check_unit_ps)
    if rows is None:
        broken.append(f"no timing check report {checks_path}")
        rows = []
    classes = classify(rows, reset_edges)
    if classes["other"]:
        failures.append(f"{len(classes['other'])} timing check violations away from the crossings and the reset's assertion")

    verdict = "BROKEN" if broken else "FAIL" if failures else "PASS"
    report = [f"{name}: {verdict} ({log_path})"]
    for line in broken:
        report.append(f"  broken: {line}")
    for line in failures:
        report.append(f"  failed: {line}")
    report.append(f"  bench: {last}, restart_cycles {restart[-1] if restart else 'none'}")
    if figure:
        report.append(f"  shortest gated phase {figure[0]:.1%} of the period ({figure[1]}), "
                      f"{'GATE PHASES PASS' if phases_pass else 'gate phases FAIL'}")
    report += [f"    {line}" for line in phase_lines]
    report.append(f"  timing checks: {len(rows)} violations, " + ", ".join(
        f"{len(found)} {kind}" for kind, found in classes.items()))
    for kind, found in classes.items():
        groups = {}
        for row in found:
            key = (group_name(row["instance"]), row["check"])
            groups.setdefault(key, []).append(row)
        for (instance, check), members in sorted(groups.items(), key=lambda item: -len(item[1]))[:arguments.listed]:
            first = min(row["time"] for row in members)
            worst = max(row["short"] for row in members)
            report.append(f"    {kind}: {len(members)} x {check} at {instance}, first at {first:.3f} ns, "
                          f"worst short by {worst:.0f} ps")
    report.append(f"  runtime {runtime:.0f} s")
    (log_path.parent / "summary.txt").write_text("\n".join(report) + "\n")
    return verdict, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "SIMULATOR"), required=True,
                        help="corner name and the simulator command with its delay files; "
                             "CHECKS_REPORT in it stands for the timing check report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models with their timing")
    parser.add_argument("--delay-files", type=int, required=True, help="delay files that each corner annotates")
    parser.add_argument("--annotated", required=True, help="pattern of a log line for a file annotated in full")
    parser.add_argument("--check-columns", nargs="+", required=True,
                        help="the timing check report's columns, named time, instance, cell, check, short and others")
    parser.add_argument("--check-unit-ps", type=float, default=1.0)
    parser.add_argument("--restart-bound", type=int, default=32)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--test", default="clock_stop")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a corner")
    parser.add_argument("--listed", type=int, default=12, help="groups of violations listed a class")
    parser.add_argument("--expect-fail", action="store_true", help="self-test: every corner must fail")
    parser.add_argument("--evaluate-only", action="store_true", help="judge the logs of the last run again")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bench = json.loads(pathlib.Path("design.json").read_text())["bench"]
    missing = [path for path in [arguments.netlist, *bench["files"], MONITOR, RESET_PROBE] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"timed simulation: FAIL, missing {' '.join(missing)}")
    plusargs = [f"+test={arguments.test}", "+require_all_gates", *arguments.plusargs]
    corners = [{"name": name, "simulator": simulator} for name, simulator in arguments.corner]

    if arguments.evaluate_only:
        results = [evaluate_corner(corner, arguments, plusargs) for corner in corners]
    else:
        with ThreadPoolExecutor(max_workers=len(corners)) as pool:
            results = list(pool.map(lambda corner: run_corner(corner, arguments, bench, plusargs), corners))
    for _, report in results:
        print("\n".join(report))

    verdicts = {name: verdict for (verdict, _), (name, _) in zip(results, arguments.corner)}
    if arguments.expect_fail:
        wrong = [name for name, verdict in verdicts.items() if verdict != "FAIL"]
        if wrong:
            sys.exit(f"timed simulation self-test: FAIL, {' '.join(wrong)} did not fail on its checks")
        print("timed simulation self-test: PASS, the bad input fails as it must")
        return
    if any(verdict != "PASS" for verdict in verdicts.values()):
        sys.exit("timed simulation: FAIL")
    print("timed simulation: PASS")


if __name__ == "__main__":
    main()
