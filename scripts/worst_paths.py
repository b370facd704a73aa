#!/usr/bin/env python3
"""Worst setup and hold paths from a sign-off run's timing reports, as reStructuredText tables."""

import argparse
import re
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


class ReportError(Exception):
    pass


def read_paths(report):
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        check = re.search(r"^\s+\((\S+) check against", block, re.M)
        if not (end and group and slack):
            raise ReportError(f"{report}: a path of {start} can't be read")
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        launch = next((i for i, line in enumerate(lines) if re.search(re.escape(start) + r"/\S+ \(", line)), None)
        if launch is None and not re.search(r"\(in\)", arrival):
            raise ReportError(f"{report}: the launch of {start} can't be found")
        cells = [line for line in lines[(launch or 0) + 1:] if re.search(r"/\S+ \(sg13g2_\w+\)", line)]
        paths.append({
            "group": group.group(1),
            "check": check.group(1) if check else "setup/hold",
            "start": start,
            "end": end.group(1),
            "levels": max(len(cells) - 1, 0),
            "slack": float(slack.group(1)),
        })
    if not paths:
        raise ReportError(f"{report} holds no path")
    return paths


def sram_hold(facts):
    if not facts.is_file():
        raise ReportError(f"{facts} is missing")
    worst = {}
    for line in facts.read_text().splitlines():
        field = line.split("\t")
        if field[0] != "slack" or field[2] != "hold" or "u_macro/" not in field[5]:
            continue
        macro, pin = field[5].rsplit("/", 1)
        pin = re.sub(r"\[\d+\]$", "", pin)
        key = (macro, pin)
        slack = float(field[4])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, field[6])
    if not worst:
        raise ReportError(f"{facts} holds no hold slack at an SRAM pin")
    return worst


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out)


def path_rows(paths):
    return [[p["group"], p["start"], p["end"], p["levels"], f"{p['slack']:+.3f}"] for p in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    args = parser.parse_args()
    timing = args.run / "timing"
    header = ["group", "startpoint", "endpoint", "levels", "slack (ns)"]
    try:
        setup = read_paths(timing / "func" / SLOW / "setup.rpt")
        core = [p for p in setup if p["group"] == "CCLK"][:5]
        others = []
        for clock in ("SCLK", "DCLK", "PCLK"):
            found = [p for p in setup if p["group"] == clock]
            if not found:
                raise ReportError(f"no setup path of {clock} at the slow corner")
            others.append(found[0])
        if len(core) < 5:
            raise ReportError("fewer than five CCLK setup paths at the slow corner")
        print("Setup, functional mode, slow corner, CCLK\n")
        print(table(header, path_rows(core)))
        print("\nSetup, functional mode, slow corner, worst of the other clocks\n")
        print(table(header, path_rows(others)))
        for mode in ("func", "shift"):
            hold = sorted(read_paths(timing / mode / FAST / "hold.rpt"), key=lambda p: p["slack"])[:5]
            print(f"\nHold, {mode} mode, fast corner\n")
            print(table(header, path_rows(hold)))
        worst = sram_hold(timing / "func" / FAST / "sta.tsv")
        rows = []
        for (macro, pin), (slack, start) in sorted(worst.items()):
            rows.append([macro.replace(".u_macro", ""), pin, start, f"{slack:+.3f}"])
        rows.sort(key=lambda row: float(row[3]))
        print("\nHold at the SRAM inputs, functional mode, fast corner (worst bit of each pin)\n")
        print(table(["SRAM", "pin", "startpoint", "slack (ns)"], rows[:12]))
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
