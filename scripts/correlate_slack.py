#!/usr/bin/env python3
"""Setup slack of the flow against sign-off, endpoint by endpoint"""
import argparse
import pathlib
import re
import statistics
import sys

ENDPOINT_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)")


def flow_slacks(report):
    """Worst setup slack of each endpoint in a report_checks -format end listing"""
    slacks = {}
    for line in report.read_text().splitlines():
        match = ENDPOINT_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def signoff_slacks(table):
    """Worst setup slack of each endpoint in a sign-off timing folder's sta.tsv"""
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max":
            name, slack = fields[5], float(fields[4])
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_report", type=pathlib.Path)
    parser.add_argument("signoff_table", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--label", default="flow")
    args = parser.parse_args()

    flow = flow_slacks(args.flow_report)
    signoff = signoff_slacks(args.signoff_table)
    print(f"correlate: {len(flow)} flow endpoints, {len(signoff)} sign-off endpoints")
    worst = sorted(flow.items(), key=lambda item: item[1])[: args.count]
    rows = []
    missing = []
    for name, slack in worst:
        if name not in signoff:
            missing.append(name)
            continue
        rows.append((name, slack, signoff[name], slack - signoff[name]))
    if not rows:
        print("correlate: no endpoint in common")
        return 1

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  ==========  ==========  ==========="
    print(rule)
    print(f"{'endpoint':<{width}}  flow (ns)   sign-off    difference")
    print(rule)
    for name, slack, reference, difference in rows:
        print(f"{name:<{width}}  {slack:+10.3f}  {reference:+10.3f}  {difference:+11.3f}")
    print(rule)
    differences = [row[3] for row in rows]
    print(f"correlate: {args.label}: {len(rows)} paths, mean difference {statistics.mean(differences):+.3f} ns, "
          f"largest {max(differences, key=abs):+.3f} ns, worst flow {rows[0][1]:+.3f} ns, "
          f"worst sign-off {min(row[2] for row in rows):+.3f} ns")
    if missing:
        print(f"correlate: {len(missing)} endpoints not timed by sign-off: {' '.join(missing[:5])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
