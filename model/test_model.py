#!/usr/bin/env python3
"""Reference model self-test"""

import math
import random
import sys
from fractions import Fraction

import dmr_model as m

failures = 0


def check(condition, text):
    global failures
    if not condition:
        failures += 1
        print(f"  FAIL {text}")


def expect_error(function, text):
    try:
        function()
    except ValueError:
        return
    check(False, f"{text} was accepted")


# Check the code registers against a hand-worked code
print("code registers")
code = m.CanonicalCode([1, 2, 3, 3] + [0] * 12)
check(code.symbol_table == [0, 1, 2, 3], "symbol order")
check(code.limit[1] == 2048 and code.limit[2] == 3072 and code.limit[3] == 4096, "CODE_LIMIT")
check(code.offset[1] == 0 and code.offset[2] == (1 - 2) % 16 and code.offset[3] == (2 - 6) % 16,
      "CODE_OFFSET")
check(code.code[3] == (0b111, 3), "last code all ones")

# Decode every code word of several codes by brute force
print("canonical decoding")
rng = random.Random(5)
codes = [[2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 11, 12, 12], [12] * 16,
         [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9], [4] * 16, [4, 4, 4, 5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 8, 9, 10]]
for lengths in codes:
    for _ in range(3):
        shuffled = lengths[:]
        rng.shuffle(shuffled)
        code = m.CanonicalCode(shuffled)
        for symbol, (value, length) in code.code.items():
            window = value << (12 - length)
            decoded, decoded_length = m.decode_step(window, code.limit, code.offset, code.sym)
            check(decoded == symbol and decoded_length == length, f"code of symbol {symbol} in {shuffled}")

# Round trip through segments
print("segment packing and decoding")
for lengths in codes:
    code = m.CanonicalCode(lengths)
    symbols = [rng.randrange(16) for _ in range(960)]
    bits = code.encode(symbols)
    words = m.pack_bits(bits)
    check(words[0] >> 63 == bits[0], "MSB first packing")
    decoded = m.decode_segment(words, code.limit, code.offset, code.sym)
    check(decoded == symbols, f"round trip of {lengths[:4]}...")
    decoded = m.decode_segment(words[:len(words) // 2], code.limit, code.offset, code.sym)
    check(decoded == symbols[:len(decoded)] and len(decoded) < 960, "cut segment stops early")

# Reset values decode every code as 12 bits of symbol 0
zero = [0] * 13
check(m.decode_step(0xABC, zero, zero, [0] * 16) == (0, 12), "reset code registers")

# Record layout
print("record layout")
segments = [[index] * (15 + index) for index in range(16)]
words = m.build_record(0x123, segments)
check(words[0].user and words[-1].last and not words[1].user, "first and last flags")
check(words[0].data == 0x123, "line index word")
check(words[1].data & 0xFF == 15 and (words[2].data >> 56) & 0xFF == 30, "segment lengths")
check(len(words) == 3 + sum(len(s) for s in segments), "record length")

# Correction against the rational form
print("pixel correction")
for _ in range(20000):
    anchors = sorted(rng.sample(range(1024), 4))
    offsets = [[rng.randrange(-2048, 2048) for _ in range(16)] for _ in range(4)]
    slopes = [rng.randrange(4096) for _ in range(32)]
    tables = m.PlaneTables(offsets, anchors, slopes)
    gray = rng.randrange(1024)
    symbol = rng.randrange(16)
    column = [tables.offsets[band][symbol] for band in range(4)]
    offset = m.interpolate_offset(gray, column, tables.anchors, tables.recips)
    exact = 4 * gray + Fraction(offset, 16) * Fraction(tables.slopes[gray >> 5], 256)
    rounded = math.floor(exact + Fraction(1, 2))
    check(tables.correct(gray, symbol) == max(0, min(4095, rounded)), f"gray {gray} symbol {symbol}")
check(m.PlaneTables([[0] * 16] * 4, [0, 1, 2, 3], [0] * 32).correct(777, 3) == m.uncorrected(777), "zero tables")

# Interpolate exactly at the anchors and hold outside them
column = [100, -300, 700, 50]
anchors = [100, 300, 600, 900]
recips = [2 ** 16 // 200, 2 ** 16 // 300, 2 ** 16 // 300]
for band in range(4):
    check(m.interpolate_offset(anchors[band], column, anchors, recips) == column[band], f"anchor {band}")
check(m.interpolate_offset(0, column, anchors, recips) == column[0], "below the first anchor")
check(m.interpolate_offset(1023, column, anchors, recips) == column[3], "above the last anchor")
check(m.interpolate_offset(200, column, anchors, recips) == 100 + (-400 * 127) // 256, "inside band 0")
clamp = m.clamp_tables(0, rng)
check(clamp.correct(1023, 15) == 4095 and clamp.correct(0, 14) == 0, "clamps")

# Line level outcomes
print("lane outcomes")
lane = m.LaneModel()
lane.arrive(m.Segment(3, [0] * 960, 0))
lane.arrive(m.Segment(0, [0] * 960, 1))
lane.arrive(m.Segment(1, [0] * 959, 2))
lane.arrive(m.Segment(2, [0] * 960, 3))
outcome = lane.line_start(0, True, 960)
check(outcome.block == 1 and outcome.low == 960 and not outcome.counted, "line 0 after reset")
outcome = lane.line_start(1, False, 960)
check(outcome.block == 2 and outcome.low == 959 and outcome.counted, "short segment")
outcome = lane.line_start(2, False, 960)
check(outcome.block == 3 and outcome.low == 960, "line after a short segment")
outcome = lane.line_start(3, False, 960)
check(outcome.block is None and outcome.counted, "missing segment")
lane.arrive(m.Segment(4, [0] * 960, 4))
outcome = lane.line_start(4, False, 960)
check(outcome.block == 4, "recovery")

lane = m.LaneModel()
outcome = lane.line_start(5, False, 960)
check(outcome.block is None and not outcome.counted, "no count before the first frame")

# Bad inputs are refused
print("bad inputs")
expect_error(lambda: m.CanonicalCode([1, 1, 1] + [0] * 13), "a code over the Kraft bound")
expect_error(lambda: m.CanonicalCode([13] + [0] * 15), "a 13-bit code")
expect_error(lambda: m.CanonicalCode([2] * 4), "a code of 4 symbols")
expect_error(lambda: m.CanonicalCode([2] * 4 + [0] * 12).encode([5]), "a symbol without a code")
expect_error(lambda: m.build_record(0, [[0] * 15] * 15), "a record of 15 segments")
expect_error(lambda: m.build_record(0, [[0] * 15] * 15 + [[0] * 14]), "a segment of 14 words")
expect_error(lambda: m.pack_bits([1] * 200, words=3), "a segment longer than its length")

if failures:
    print(f"MODEL TEST FAIL ({failures} checks)")
    sys.exit(1)
print("MODEL TEST PASS")
