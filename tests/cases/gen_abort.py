#!/usr/bin/env python3
"""Generate the testbench case abort"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as g  # noqa: E402

SCRIPT = "tests/cases/gen_abort.py"

# Beats before the end of a line at which each cut record is sent, one sweep step each
RELEASE_TAILS = tuple(range(1, 15))


def run_abort():
    # Start from the late run's lines, which stay exactly as model/gen_cases.py makes them
    run = g.run_late()
    run.name = "abort"
    geometry = run.geometry()
    frame = run.lines[-1]["frame"] + 1
    beats = 128
    cut_word = 6

    # Short segments, so that every lane runs out in mid-line and the lanes restart their prefetch at the
    # next line start
    short = {"lane_words": [geometry.min_words] * geometry.segments,
             "codes": {0: 150, 1: 160, 2: 200, 3: 200, 4: 200, 5: 200, 6: 200, 7: 200}}
    first = run.record(0, **short)
    record = run.record(1, **short)
    run.line(0, frame_start=True, beats=beats, wait=first + 1, gap=16, frame=frame)

    # Send each cut record a step earlier before the next line start, so that its abort meets the prefetch
    # burst of that line start
    line = 1
    for tail in RELEASE_TAILS:
        part = run.split_line(beats - tail, 1)
        cut = run.record(line + 1, gate=part, cut_at=geometry.header_words + geometry.min_words + cut_word,
                         cut_last=False, **short)
        following = run.record(line + 2, **short)
        run.line(line, beats=beats, wait=record + 1, gap=16, frame=frame)
        run.line(line + 1, beats=beats, wait=cut + 1, gap=16, frame=frame)
        record = following
        line += 2
    run.line(line, beats=beats, wait=record + 1, gap=16, frame=frame)
    return run


def main():
    print("generating the abort case into tests/cases")
    g.SCRIPT = SCRIPT
    run_abort().write()
    print("done")


if __name__ == "__main__":
    sys.exit(main())
