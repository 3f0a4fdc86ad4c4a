#!/usr/bin/env python3
"""Capacitance of a list of nets in a SPEF file.

Sums the total capacitance of each *D_NET whose name is in the list, in
the file's capacitance unit (its scale included), and prints it in fF.
Fails when a listed net is missing from the file.
"""
import argparse
import re
import sys


def net_loads(spef_path):
    names = {}
    loads = {}
    unit_ff = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                unit_ff = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                loads[names.get(fields[1], fields[1])] = float(fields[2])
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if unit_ff is None:
        raise ValueError(f"{spef_path}: no *C_UNIT line")
    return {re.sub(r"\\(.)", r"\1", name): load * unit_ff for name, load in loads.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    # Names of the list and of the SPEF are compared without their escapes
    wanted = [re.sub(r"\\(.)", r"\1", line.strip()) for line in open(args.nets) if line.strip()]
    if not wanted:
        print(f"clock load: FAIL {args.nets} lists no net")
        return 1
    loads = net_loads(args.spef)
    missing = [name for name in wanted if name not in loads]
    if missing:
        print(f"clock load: FAIL {len(missing)} nets missing from {args.spef}, first {missing[0]}")
        return 1
    total = sum(loads[name] for name in wanted)
    print(f"clock load: {args.label} {len(wanted)} nets, {total:.1f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
