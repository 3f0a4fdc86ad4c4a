#!/usr/bin/env python3
"""Slack gate of the placed and routed levels"""
import pathlib
import re
import sys

LEVELS = ["dmr_plane", "dmr_top"]
PERIOD_NS = 6.45
PLACED_LIMIT_NS = -0.05 * PERIOD_NS

# Setup is judged at the slow corner and hold at the fast one, on the last
# routed database of each level
ROUTED_CHECKS = [("setup", "slow"), ("hold", "fast")]
ROUTED_STAGE = "7_fill"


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


def corner_slack(log, kind, corner):
    """Worst slack over every path group of one corner's slack table"""
    lines = log.read_text().splitlines()
    marker = f"corner {corner} {kind}"
    if marker not in lines:
        raise ValueError(f"{log}: no '{marker}' section")
    start = lines.index(marker) + 1
    if start + 1 >= len(lines) or not lines[start].startswith("Group") or not lines[start + 1].startswith("---"):
        raise ValueError(f"{log}: '{marker}' is not followed by a slack table")
    slacks = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = re.fullmatch(r"(\S.*?)\s+(-?[0-9]+\.[0-9]+)", line.strip())
        if not match:
            raise ValueError(f"{log}: unparsed line in '{marker}': {line.strip()}")
        slacks.append(float(match.group(2)))
    if not slacks:
        raise ValueError(f"{log}: '{marker}' lists no path group")
    return min(slacks)


def judge(level, what, slack, key, pending, limit=None):
    if limit is not None and slack < limit:
        print(f"FAIL {level}: {what} {slack:.3f} ns, below {limit:.3f} ns")
        return 1
    if slack < 0 and key not in pending:
        print(f"FAIL {level}: {what} {slack:.3f} ns, not listed as {key}")
        return 1
    if slack >= 0 and key in pending:
        print(f"FAIL {level}: {what} {slack:.3f} ns is met, remove {key}")
        return 1
    state = "listed as " + key if slack < 0 else "met"
    print(f"PASS {level}: {what} {slack:.3f} ns, {state}")
    return 0


def main(build="build", pending_file="signoff/pending"):
    pending = pending_keys(pathlib.Path(pending_file))
    failures = 0
    for level in LEVELS:
        print(f"slack: reading {level}")
        log = pathlib.Path(build) / level / "3_place.log"
        try:
            slack = placed_slack(log)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
        else:
            failures += judge(level, "placed setup slack", slack, f"placed_setup_{level}", pending, PLACED_LIMIT_NS)

        log = pathlib.Path(build) / level / f"{ROUTED_STAGE}_timing.log"
        for kind, corner in ROUTED_CHECKS:
            try:
                slack = corner_slack(log, kind, corner)
            except (OSError, ValueError) as error:
                print(f"FAIL {level}: {error}")
                failures += 1
                continue
            what = f"routed {kind} slack at the {corner} corner"
            failures += judge(level, what, slack, f"routed_{kind}_{level}", pending)
    print(f"slack: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
