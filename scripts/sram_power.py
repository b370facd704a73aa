#!/usr/bin/env python3
"""Count the SRAMs' access energy from a sign-off power run's activity, and hold the block to its power goal.

The sign-off power check weighs each state-dependent clock energy of a macro by the product of
its enables' duties, as if they were independent. Our macros' read and write enables are high
only in an access cycle, so the duty of each is the share of clock edges that make that access,
and every other edge finds all three enables low. The script computes the clock energy both
ways and corrects the check's total by the difference. It fails when the enables' duties show
that this does not hold, when a figure is missing, and when the corrected total exceeds the goal.
"""
import argparse
import json
import pathlib
import re
import sys
import tomllib


class InputError(Exception):
    pass


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_clock_states(path):
    """Rise energy in pJ of each three-enable state of each port's clock pin, keyed by port."""
    text = pathlib.Path(path).read_text()
    states = {}
    pattern = re.compile(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\("?\w*"?\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)')
    for match in pattern.finditer(text):
        literals = match.group(1).replace(" ", "").split("&")
        names = [literal.lstrip("!") for literal in literals]
        if len(literals) != 3 or len({name[:1] for name in names}) != 1:
            continue
        port = names[0][0]
        if sorted(name[2:] for name in names) != ["MEN", "REN", "WEN"]:
            continue
        key = tuple(sorted((name[2:], not literal.startswith("!")) for name, literal in zip(names, literals)))
        states.setdefault(port, {})[key] = float(match.group(2))
    for port, table in states.items():
        if len(table) != 8:
            raise InputError(f"{path}: port {port} has {len(table)} of the 8 enable states")
    if not states:
        raise InputError(f"{path}: no enable states on a clock pin")
    return states


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="a sign-off run's folder, holding power/ and activity/")
    parser.add_argument("--liberty", nargs="+", required=True, help="the macros' Liberty at the power corner")
    parser.add_argument("--config", required=True, help="the sign-off configuration, whose power_mw goal is held")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.run)
    try:
        goals = [goal for goal in tomllib.loads(pathlib.Path(arguments.config).read_text()).get("goal", [])
                 if goal.get("figure") == "power_mw" and "max" in goal]
        if len(goals) != 1:
            raise InputError(f"{arguments.config}: {len(goals)} power_mw goals with a maximum, not 1")
        arguments.goal_mw = float(goals[0]["max"])
        report = json.loads((run / "report.json").read_text()) if (run / "report.json").is_file() else None
        activity = read_activity(run / "activity" / "activity.tcl")
        energies = {}
        for path in arguments.liberty:
            cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", pathlib.Path(path).read_text(), re.M)
            if not cell:
                raise InputError(f"{path}: no cell")
            energies[cell.group(1)] = read_clock_states(path)
        rows = []
        check_macros = 0.0
        total = None
        for line in (run / "power" / "instances.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                raise InputError(f"instances.tsv: cannot read {line[:80]}")
            if fields[1] in energies:
                check_macros += float(fields[5]) * 1e3
                name = fields[0]
                counted = 0.0
                access = 0.0
                for port, table in energies[fields[1]].items():
                    try:
                        edges = activity[f"{name}.{port}_CLK"][0] / 2.0
                        duty = {pin: activity[f"{name}.{port}_{pin}"][1] for pin in ("MEN", "WEN", "REN")}
                    except KeyError as error:
                        raise InputError(f"no activity on {error}")
                    if duty["WEN"] + duty["REN"] > duty["MEN"] + 1e-3:
                        raise InputError(f"{name} port {port}: read and write enables high for "
                                         f"{duty['WEN'] + duty['REN']:.4f} of the time, the memory enable for "
                                         f"{duty['MEN']:.4f}; the count does not hold")
                    for state, energy in table.items():
                        level = dict(state)
                        independent = 1.0
                        for pin, high in level.items():
                            independent *= duty[pin] if high else 1.0 - duty[pin]
                        if level["MEN"] and level["WEN"] and not level["REN"]:
                            actual = duty["WEN"]
                        elif level["MEN"] and level["REN"] and not level["WEN"]:
                            actual = duty["REN"]
                        elif level["MEN"] and not level["WEN"] and not level["REN"]:
                            actual = max(duty["MEN"] - duty["WEN"] - duty["REN"], 0.0)
                        elif not (level["MEN"] or level["WEN"] or level["REN"]):
                            actual = 1.0 - duty["MEN"]
                        else:
                            actual = 0.0
                        counted += edges * independent * energy * 1e-9
                        access += edges * actual * energy * 1e-9
                rows.append((name, float(fields[5]) * 1e3, counted, access))
        if not rows:
            raise InputError("no macro of the given Liberty in instances.tsv")
        if report is not None:
            total = report["figures"]["power_mw"]
        else:
            total = sum(float(line.split("\t")[5]) for line in
                        (run / "power" / "instances.tsv").read_text().splitlines()[1:]) * 1e3
    except (OSError, ValueError, KeyError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"sram power: FAIL, {error}")
        return 1

    correction = sum(access - counted for _, _, counted, access in rows)
    estimate = total + correction
    for name, check, counted, access in rows:
        print(f"{name:45s} check {check:6.3f} mW, of which clock edges {counted:6.3f} mW; clock edges counted {access:6.3f} mW")
    print(f"macros: check {check_macros:.3f} mW, corrected {check_macros + correction:.3f} mW")
    print(f"block: check {total:.3f} mW, corrected {estimate:.3f} mW, goal {arguments.goal_mw:.1f} mW")
    if estimate > arguments.goal_mw:
        print("sram power: FAIL, the estimate exceeds the goal")
        return 1
    print("sram power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
