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

# Round trip through segments of both widths
print("segment packing and decoding")
for lengths in codes:
    code = m.CanonicalCode(lengths)
    for count in (1280, 1920):
        symbols = [rng.randrange(16) for _ in range(count)]
        bits = code.encode(symbols)
        words = m.pack_bits(bits)
        check(words[0] >> 63 == bits[0], "MSB first packing")
        decoded = m.decode_segment(words, code.limit, code.offset, code.sym, count)
        check(decoded == symbols, f"round trip of {count} codes of {lengths[:4]}...")
        decoded = m.decode_segment(words[:len(words) // 2], code.limit, code.offset, code.sym, count)
        check(decoded == symbols[:len(decoded)] and len(decoded) < count, "cut segment stops early")

    # Stop at the segment's own code count and ignore the words after it
    symbols = [rng.randrange(16) for _ in range(700)]
    words = m.pack_bits(code.encode(symbols)) + [rng.getrandbits(64)]
    check(m.decode_segment(words, code.limit, code.offset, code.sym, 640) == symbols[:640], "codes past C ignored")

# Reset values decode every code as 12 bits of symbol 0
zero = [0] * 13
check(m.decode_step(0xABC, zero, zero, [0] * 16) == (0, 12), "reset code registers")

# Sizes of both builds at both widths
print("geometry")
for lanes, width, codes_per_segment, shortest, longest in ((2, 2560, 1280, 20, 240), (2, 3840, 1920, 30, 360),
                                                            (4, 2560, 640, 10, 120), (4, 3840, 960, 15, 180)):
    geometry = m.Geometry(lanes, width)
    check(geometry.codes == codes_per_segment, f"C at {lanes} lanes and {width}")
    check((geometry.min_words, geometry.max_words) == (shortest, longest), f"length range at {lanes} lanes and {width}")
    check(geometry.segments == 4 * lanes and geometry.beats == width // 4, f"segments and beats at {lanes} lanes")
    check(m.codes_for_beats(geometry.beats, lanes) == geometry.codes, f"a line uses C codes at {lanes} lanes")
check(m.Geometry(2, 2560).bank_words == 512 and m.Geometry(2, 2560).min_charge == 64, "two-lane buffer and charge")
check(m.Geometry(4, 3840).bank_words == 256 and m.Geometry(4, 3840).min_charge == 32, "four-lane buffer and charge")
check(m.latency(2) == 14 and m.latency(4) == 13, "latency")
check(m.reset_width(2) == 2560 and m.reset_width(4) == 3840, "LINE_WIDTH reset values")
check(m.reset_active_lines(2) == 1440 and m.reset_active_lines(4) == 2160, "ACTIVE_LINES reset values")

# Lane and code index of each pixel of a beat
check([m.subpixel_place(0, pixel, 2) for pixel in range(4)] == [(0, 0), (1, 0), (0, 1), (1, 1)], "two-lane columns")
check(m.subpixel_place(5, 3, 2) == (1, 11), "two-lane column 23")
check([m.subpixel_place(7, pixel, 4) for pixel in range(4)] == [(p, 7) for p in range(4)], "four-lane columns")

# Record layout, plane-major and lane-minor
print("record layout")
geometry = m.Geometry(2, 2560)
segments = [[index] * (20 + index) for index in range(8)]
words = m.build_record(0x123, segments, geometry)
check(words[0].user and words[-1].last and not words[1].user, "first and last flags")
check(words[0].data == 0x123 | (2560 << 16) | (2 << 32), "line, width and lane count word")
check(words[1].data & 0xFFFF == 20 and words[1].data >> 48 == 23, "lengths of segments 0 and 3")
check(words[2].data & 0xFFFF == 24 and words[2].data >> 48 == 27, "lengths of segments 4 and 7")
check(words[3].data == 0 and words[3 + 20].data == 1, "segments follow the header")
check(len(words) == 3 + sum(len(s) for s in segments), "record length")
check(m.segment_bounds([20] * 8, 2)[1] == (23, 43), "segment bounds")
geometry = m.Geometry(4, 3840)
words = m.build_record(7, [[0] * 15] * 16, geometry)
check(len(words) == 5 + 16 * 15 and (words[0].data >> 32) & 0xF == 4 and (words[0].data >> 16) & 0xFFF == 3840,
      "four-lane header")
check(all(words[1 + j].data == 15 * 0x0001000100010001 for j in range(4)), "four-lane length words")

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

# Line level outcomes at two lanes, in codes
print("lane outcomes")
lane = m.LaneModel(2)
lane.arrive(m.Segment(3, [0] * 1280, 0, 2560))
lane.arrive(m.Segment(0, [0] * 1280, 1, 2560))
lane.arrive(m.Segment(1, [0] * 1279, 2, 2560))
lane.arrive(m.Segment(2, [0] * 1280, 3, 2560))
outcome = lane.line_start(0, True, 640, 2560)
check(outcome.block == 1 and outcome.low == 1280 and not outcome.counted, "line 0 after reset")
outcome = lane.line_start(1, False, 640, 2560)
check(outcome.block == 2 and outcome.low == 1279 and outcome.counted, "segment one code short")
outcome = lane.line_start(2, False, 646, 2560)
check(outcome.block == 3 and outcome.low == 1280 and outcome.high == 1280 and outcome.counted, "line of 646 beats")
outcome = lane.line_start(3, False, 640, 2560)
check(outcome.block is None and outcome.counted, "missing segment")
lane.arrive(m.Segment(4, [0] * 1280, 4, 2560))
outcome = lane.line_start(4, False, 640, 2560)
check(outcome.block == 4, "recovery")

# A wrongly labelled segment at the head is not skipped: the lane restarts at
# the head, not behind the line's own segment further down the list
lane = m.LaneModel(2)
lane.arrive(m.Segment(0, [0] * 1280, 0, 2560))
check(lane.line_start(0, True, 640, 2560).block == 0, "line 0 before the wrong label")
lane.arrive(m.Segment(5, [0] * 1280, 1, 2560))
lane.arrive(m.Segment(1, [0] * 1280, 2, 2560))
lane.arrive(m.Segment(2, [0] * 1280, 3, 2560))
check(lane.line_start(1, False, 640, 2560).block is None, "line 1 behind a wrong label")
check(lane.line_start(2, False, 640, 2560).block is None, "restart at the wrong label")

# Segments made for the old width underflow after a width change
lane = m.LaneModel(2)
lane.arrive(m.Segment(0, [0] * 1280, 0, 2560))
check(lane.line_start(0, True, 640, 2560).block == 0, "line 0 at 2,560")
lane.arrive(m.Segment(0, [0] * 1280, 1, 2560))
lane.arrive(m.Segment(1, [0] * 1280, 2, 2560))
lane.arrive(m.Segment(2, [0] * 1920, 3, 3840))
outcome = lane.line_start(0, True, 960, 3840)
check(outcome.block is None and outcome.counted, "old-width line 0")
outcome = lane.line_start(1, False, 960, 3840)
check(outcome.block is None and outcome.counted, "old-width line 1")
outcome = lane.line_start(2, False, 960, 3840)
check(outcome.block == 3 and outcome.low == 1920 and not outcome.counted, "new-width line 2")

lane = m.LaneModel(4)
outcome = lane.line_start(5, False, 960, 3840)
check(outcome.block is None and not outcome.counted, "no count before the first frame")

# Bad inputs are refused
print("bad inputs")
expect_error(lambda: m.CanonicalCode([1, 1, 1] + [0] * 13), "a code over the Kraft bound")
expect_error(lambda: m.CanonicalCode([13] + [0] * 15), "a 13-bit code")
expect_error(lambda: m.CanonicalCode([2] * 4), "a code of 4 symbols")
expect_error(lambda: m.CanonicalCode([2] * 4 + [0] * 12).encode([5]), "a symbol without a code")
expect_error(lambda: m.build_record(0, [[0] * 20] * 7, m.Geometry(2, 2560)), "a two-lane record of 7 segments")
expect_error(lambda: m.build_record(0, [[0] * 20] * 7 + [[0] * 19], m.Geometry(2, 2560)), "a segment of 19 words")
expect_error(lambda: m.build_record(0, [[0] * 30] * 7 + [[0] * 361], m.Geometry(2, 3840)), "a segment of 361 words")
expect_error(lambda: m.Geometry(3, 2560), "three lanes")
expect_error(lambda: m.Geometry(2, 1920), "a width of 1,920")
expect_error(lambda: m.pack_bits([1] * 200, words=3), "a segment longer than its length")

if failures:
    print(f"MODEL TEST FAIL ({failures} checks)")
    sys.exit(1)
print("MODEL TEST PASS")
