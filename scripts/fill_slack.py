#!/usr/bin/env python3
"""Slack of the worst endpoints without fill and with it"""
import argparse
import pathlib
import re
import statistics
import sys

ENDPOINT_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)")


def slacks(report):
    """Worst slack of each endpoint in a report_checks -format end listing"""
    found = {}
    for line in report.read_text().splitlines():
        match = ENDPOINT_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            found[name] = min(slack, found.get(name, slack))
    if not found:
        sys.exit(f"fill slack: FAIL no endpoint in {report}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("without", type=pathlib.Path, help="endpoints before the fill")
    parser.add_argument("with_fill", type=pathlib.Path, nargs="+", help="endpoints with the fill, one report a case")
    args = parser.parse_args()

    # Take the worst endpoints before the fill and follow them
    before = slacks(args.without)
    worst = sorted(before.items(), key=lambda item: item[1])[: args.count]
    status = 0
    for report in args.with_fill:
        after = slacks(report)
        changes = [after[name] - slack for name, slack in worst if name in after]
        missing = [name for name, _ in worst if name not in after]
        if not changes:
            sys.exit(f"fill slack: FAIL no endpoint of {args.without} in {report}")
        print(f"fill slack: {args.label}, {report.name}: {len(changes)} endpoints, mean change "
              f"{statistics.mean(changes):+.3f} ns, largest {min(changes):+.3f} ns, worst before "
              f"{worst[0][1]:+.3f} ns, worst after {min(after.values()):+.3f} ns")
        if missing:
            print(f"fill slack: {len(missing)} endpoints left the listing of {report.name}, so they are not counted")
        worst_after = min(after.values())
        if worst_after < 0:
            print(f"fill slack: FAIL {args.label}, {report.name}: worst slack {worst_after:+.3f} ns with the fill")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
