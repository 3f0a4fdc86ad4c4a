#!/usr/bin/env python3
"""Placement slack gate"""
import pathlib
import re
import sys

LEVELS = ["dmr_plane", "dmr_top"]
PERIOD_NS = 6.45
LIMIT_NS = -0.05 * PERIOD_NS


def pending_keys(path):
    keys = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#"):
                keys[fields[0]] = fields[1] if len(fields) > 1 else ""
    return keys


def placed_slack(log):
    match = re.search(r"^worst slack max (\S+)", log.read_text(), re.M)
    if not match:
        raise ValueError(f"{log}: no 'worst slack max' line")
    return float(match.group(1))


def main(build="build", pending_file="tb/pending"):
    pending = pending_keys(pathlib.Path(pending_file))
    failures = 0
    for level in LEVELS:
        log = pathlib.Path(build) / level / "3_place.log"
        key = f"placed_setup_{level}"
        try:
            slack = placed_slack(log)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        if slack < LIMIT_NS:
            print(f"FAIL {level}: placed setup slack {slack:.3f} ns, below {LIMIT_NS:.3f} ns")
            failures += 1
        elif slack < 0 and key not in pending:
            print(f"FAIL {level}: placed setup slack {slack:.3f} ns, not listed as {key}")
            failures += 1
        elif slack >= 0 and key in pending:
            print(f"FAIL {level}: placed setup slack {slack:.3f} ns is met, remove {key}")
            failures += 1
        else:
            print(f"PASS {level}: placed setup slack {slack:.3f} ns")
    print(f"slack: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
