#!/usr/bin/env python3
"""Flat timing across both levels: slack in every mode and corner, each level's clock spread, and each partition
port's budget against the delay that the outside uses, in every placement."""
import argparse
import csv
import re
import sys
from collections import defaultdict

PLACEMENTS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def read_budgets(sdc_path):
    """Port budgets of one mode from the partition's written constraints: {port: (max, min)} and uncertainties."""
    budgets = defaultdict(dict)
    uncertainty = {}
    delay = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+.*?-(min|max)\b.*\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$")
    with open(sdc_path) as handle:
        for line in handle:
            found = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", line)
            if found:
                uncertainty[found.group(1)] = float(found.group(2))
                continue
            found = delay.match(line.strip())
            if found:
                budgets[found.group(4) or found.group(5)][found.group(3)] = float(found.group(2))
    if not budgets or set(uncertainty) != {"setup", "hold"}:
        sys.exit(f"flat_check: no port budgets or clock uncertainty read from {sdc_path}")
    return budgets, uncertainty


def read_reports(paths, spread_limit):
    """Misses among the flat sessions' summary lines: negative slack, failing endpoints, registers far from their
    level's mean clock arrival."""
    misses, sessions = [], set()
    summary = re.compile(r"FLAT (\w+) (\w+) (setup|hold): wns (-?[\d.]+) ps, tns (-?[\d.]+) ps, failing endpoints (\d+)")
    latency = re.compile(r"LATENCY (\w+) (\w+) (\w+): (\d+) registers, insertion mean (-?[\d.]+) min (-?[\d.]+) "
                         r"max (-?[\d.]+) ps")
    for path in paths:
        checks, levels = set(), 0
        with open(path) as handle:
            for line in handle:
                found = summary.match(line)
                if found:
                    mode, corner, check, wns, _, failing = found.groups()
                    checks.add(check)
                    sessions.add((mode, corner))
                    print(line.strip())
                    if float(wns) < 0 or int(failing):
                        misses.append(f"{mode} {corner} {check}: wns {wns} ps, {failing} failing endpoints")
                    continue
                found = latency.match(line)
                if found:
                    mode, corner, level, count, mean, low, high = found.groups()
                    levels += 1
                    off = max(float(mean) - float(low), float(high) - float(mean))
                    print(line.strip())
                    if off > spread_limit:
                        misses.append(f"{mode} {corner} {level}: a register {off:.1f} ps from the mean clock arrival")
        if checks != {"setup", "hold"} or levels == 0:
            misses.append(f"{path}: no setup, hold or latency summary")
    return misses, sessions


def number(row, key):
    value = row[key]
    return float(value) if value != "" else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "SDC"), required=True,
                        help="the partition's written constraints of a mode")
    parser.add_argument("--flat", nargs="+", required=True, help="port rows of the flat timing sessions")
    parser.add_argument("--table", required=True, help="the port table to write")
    parser.add_argument("--budgets", help="the budgets to write, for the hand-off")
    parser.add_argument("--reports", nargs="+", required=True, help="summaries of the flat timing sessions")
    parser.add_argument("--spread", type=float, default=30.0,
                        help="largest distance of a register's clock arrival from its level's mean, in ps")
    args = parser.parse_args()

    misses, sessions = read_reports(args.reports, args.spread)

    budgets = {mode: read_budgets(path) for mode, path in args.sdc}

    # worst outside delay and slack of each port over the corners
    seen = defaultdict(dict)
    corners = defaultdict(set)
    for path in args.flat:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                mode, corner = row["mode"], row["corner"]
                if mode not in budgets:
                    sys.exit(f"flat_check: no budgets for mode {mode} ({path})")
                uncertainty = budgets[mode][1]
                period, latency = float(row["period_ps"]), float(row["latency_ps"])
                if row["direction"] == "input":
                    late, early = number(row, "arrival_max_ps"), number(row, "arrival_min_ps")
                    used_max = None if late is None else late - latency
                    used_min = None if early is None else early - latency
                else:
                    required_max, required_min = number(row, "required_max_ps"), number(row, "required_min_ps")
                    used_max = None if required_max is None else period + latency - uncertainty["setup"] - required_max
                    used_min = None if required_min is None else latency + uncertainty["hold"] - required_min
                key = (mode, row["port"], row["direction"])
                entry = seen[key].setdefault(row["instance"], {"max": None, "min": None, "setup": None, "hold": None})
                for name, value, pick in (("max", used_max, max), ("min", used_min, min),
                                          ("setup", number(row, "slack_max_ps"), min),
                                          ("hold", number(row, "slack_min_ps"), min)):
                    if value is not None:
                        entry[name] = value if entry[name] is None else pick(entry[name], value)
                corners[mode].add(corner)

    for mode in budgets:
        if corners[mode] != {"SS", "FF"} or {(mode, "SS"), (mode, "FF")} - sessions:
            sys.exit(f"flat_check: mode {mode} lacks the SS or FF session")

    header = ["mode", "port", "direction", "budget_max_ps", "budget_min_ps"]
    for placement in PLACEMENTS:
        header += [f"{placement}_outside_max_ps", f"{placement}_outside_min_ps",
                   f"{placement}_setup_slack_ps", f"{placement}_hold_slack_ps"]
    rows, unbudgeted = [], []
    margin = {"max": None, "min": None}
    for (mode, port, direction), by_placement in sorted(seen.items()):
        budget = budgets[mode][0].get(port)
        if budget is None or set(budget) != {"max", "min"}:
            unbudgeted.append(f"{mode} {port}")
            continue
        row = [mode, port, direction, f"{budget['max']:.0f}", f"{budget['min']:.0f}"]
        for placement in PLACEMENTS:
            entry = by_placement.get(placement)
            if entry is None:
                misses.append(f"{mode} {placement}/{port}: not timed")
                row += ["", "", "", ""]
                continue
            row += ["" if entry[name] is None else f"{entry[name]:.1f}" for name in ("max", "min", "setup", "hold")]
            if entry["max"] is not None:
                spare = budget["max"] - entry["max"]
                margin["max"] = spare if margin["max"] is None else min(margin["max"], spare)
                if spare < 0:
                    misses.append(f"{mode} {placement}/{port}: outside uses {entry['max']:.1f} ps of a "
                                  f"{budget['max']:.0f} ps budget")
            if entry["min"] is not None:
                spare = entry["min"] - budget["min"]
                margin["min"] = spare if margin["min"] is None else min(margin["min"], spare)
                if spare < 0:
                    misses.append(f"{mode} {placement}/{port}: outside hold delay {entry['min']:.1f} ps under "
                                  f"{budget['min']:.0f} ps")
            for check in ("setup", "hold"):
                if entry[check] is not None and entry[check] < 0:
                    misses.append(f"{mode} {placement}/{port}: flat {check} slack {entry[check]:.1f} ps")
        rows.append(row)

    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    if args.budgets:
        with open(args.budgets, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header[:5])
            writer.writerows(row[:5] for row in rows)

    for name in unbudgeted:
        misses.append(f"{name}: no budget in the partition's constraints")
    if margin["max"] is None or margin["min"] is None:
        misses.append("no port was timed")
    print(f"PORT TABLE {len(rows)} port rows in {len(budgets)} modes, {len(PLACEMENTS)} placements")
    if margin["max"] is not None and margin["min"] is not None:
        print(f"PORT TABLE least spare budget: {margin['max']:.1f} ps late, {margin['min']:.1f} ps early")
    for miss in misses[:40]:
        print(f"FLAT MISS {miss}")
    if misses:
        print(f"FLAT FAIL: {len(misses)} misses")
        sys.exit(1)
    print("FLAT PASS: met in every mode and corner, and every port within its budget in every placement")


if __name__ == "__main__":
    main()
