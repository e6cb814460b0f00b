#!/usr/bin/env python3
"""Static IR drop of the partition and of the top added per rail, against the block's limit."""
import argparse
import json
import re
import sys


def drops(report_path):
    """{rail: percent} from the ir items of one sign-off report."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_sum: cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"ir_sum: {report_path} has no ir result")
    found = {}
    for item in check["items"]:
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not rail or not value:
            sys.exit(f"ir_sum: unread ir item in {report_path}: {item}")
        found[rail.group(1)] = float(value.group(1))
    return found, report.get("name", report_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sign-off reports of the levels that a supply crosses")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    args = parser.parse_args()

    levels = [drops(path) for path in args.reports]
    rails = set(levels[0][0])
    for found, name in levels[1:]:
        if set(found) != rails:
            sys.exit(f"ir_sum: {name} has rails {sorted(found)}, not {sorted(rails)}")
    failed = False
    for rail in sorted(rails):
        parts = " + ".join(f"{found[rail]:.3f} ({name})" for found, name in levels)
        total = sum(found[rail] for found, _ in levels)
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= total > args.limit
        print(f"IR SUM {rail}: {parts} = {total:.3f} % of the supply, at most {args.limit:g}: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
