#!/usr/bin/env python3
"""Generate the top-level testbench's cases"""

import copy
import os
import random
import sys

import dmr_model as m

SCRIPT = "model/gen_cases.py"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

NO_BLOCK = 0xFFFF
NO_GATE = 0xFFFF
NO_OVERRUN = 0xFFFF
FLAG_VSYNC = 1
FLAG_BACK_TO_BACK = 2
FLAG_CONTINUED = 4
FLAG_IRREGULAR = 8
FLAG_SYNC_IDLE = 16
FLAG_HOLD = 32
GRAY_RANDOM = 0
GRAY_SPECIAL = 1
TOP_LINE_WIDTH = 0x006

# Record starts per map FIFO address over the runs made so far
fifo_starts = [0] * m.FIFO_WORDS

CODE_3BIT = [2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 11, 12, 12]
CODE_6BIT = [4, 4, 4, 5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 8, 9, 10]
CODE_12BIT = [12] * 16
CODE_1BIT = [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9]


class PlaneStream:
    """Code and symbol statistics of one plane's segments, at a mean of `bits` bits a code."""

    def __init__(self, lengths, bits, fixed_symbol=None):
        self.code = m.CanonicalCode(lengths)
        self.bits = bits
        self.fixed_symbol = fixed_symbol
        self.weights = {}

    def words(self, codes):
        return -(-self.bits * codes // 64)

    def _weights(self, words, codes):
        average = 64 * words / codes
        lengths = self.code.lengths
        if (words, codes) not in self.weights:
            if min(l for l in lengths if l) < average - 0.03 < max(lengths):
                self.weights[(words, codes)] = m.weights_for_average(lengths, average - 0.03)
            else:
                self.weights[(words, codes)] = [1.0 if l else 0.0 for l in lengths]
        return self.weights[(words, codes)]

    def symbols(self, rng, count, words):
        if self.fixed_symbol is not None:
            return [self.fixed_symbol] * count
        if len(set(l for l in self.code.lengths if l)) == 1:
            return rng.choices(range(m.SYMBOLS), k=count)
        return m.symbols_with_bits(self.code, rng, 64 * words, self._weights(words, count), count)

    def whole_words(self, rng, count, words):
        """Codes that end exactly at a word boundary, so that the lane must stop on the word past the end."""
        return m.symbols_with_bits(self.code, rng, 64 * words, self._weights(words, count), count, slack=0)


class Run:
    def __init__(self, name, seed, lanes=2):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.register_sets = []
        self.registers = {}
        self.map_words = []
        self.records = []
        self.lines = []
        self.symbol_words = []
        self.lane_models = [m.LaneModel(lanes) for _ in range(4 * lanes)]
        self.streams = None
        self.spread = False
        self.line_width = m.reset_width(lanes)
        self.frame_width = self.line_width

    def geometry(self, width=None):
        return m.Geometry(self.lanes, width or self.line_width)

    # Register sets

    def program(self, plane_values, top_values=None):
        writes = []
        for plane, values in enumerate(plane_values):
            for address in sorted(values):
                full = (plane << 10) | address
                if self.registers.get(full, 0) != values[address]:
                    writes.append((full, values[address] & 0xFFFF))
                    self.registers[full] = values[address]
        for address, value in sorted((top_values or {}).items()):
            writes.append(((4 << 10) | address, value))
            if address == TOP_LINE_WIDTH and value in m.WIDTHS:
                self.line_width = value
        self.register_sets.append(writes)
        return len(self.register_sets) - 1

    def core_reset(self):
        self.registers = {}
        self.line_width = m.reset_width(self.lanes)
        self.frame_width = self.line_width
        for lane in self.lane_models:
            lane.reset()

    # Records

    def record(self, line, gate=NO_GATE, header_line=None, bad_length=None, cut_at=None, cut_last=True,
               codes=None, arrive=True, hold=False, pause_at=0, pause_until=NO_GATE, filler=0, whole_words=False,
               lane_words=None, extra_words=0, geometry=None):
        """Build and queue one record; faults change what its header says or where it ends.

        A record made for another lane count or width than the engine's has a bad header, and its
        segments never reach the lanes.
        """
        geometry = geometry or self.geometry()
        segments = []
        decoded = []
        for index in range(geometry.segments):
            stream = self.streams[index // geometry.lanes]
            count = geometry.codes if codes is None else codes.get(index, geometry.codes)
            words = stream.words(geometry.codes) if lane_words is None else lane_words[index]
            if whole_words:
                words = max(geometry.min_words, round(words * count / geometry.codes))
            symbols, packed = self._segment(stream, geometry.codes, count, words, whole_words)
            packed += [self.rng.getrandbits(64) for _ in range(extra_words)]
            segments.append(packed)
            decoded.append(symbols)
        lengths = [len(words) for words in segments]
        if bad_length is not None:
            lengths[bad_length[0]] = bad_length[1]
        header = line if header_line is None else header_line
        words = m.build_record(header, segments, geometry, lengths)
        if cut_at is not None:
            words = words[:cut_at]
            words[-1].last = cut_last

        # Follow the record with words that the parser must discard
        for index in range(filler):
            words.append(m.MapWord(self.rng.getrandbits(64), last=index % 2 == 1))
        if self.spread and self.map_words and self.map_words[-1].last:
            self.align_next(self._least_used_slot())
        start = len(self.map_words)
        fifo_starts[start % m.FIFO_WORDS] += 1
        self.map_words.extend(words)
        bad = (bad_length is not None or geometry.lanes != self.lanes or geometry.width != self.line_width)
        record = {"start": start, "words": len(words) - filler, "sent": len(words), "gate": gate, "line": header,
                  "segments": segments, "decoded": decoded, "lengths": lengths, "geometry": geometry,
                  "bad": bad, "cut_at": cut_at, "hold": hold,
                  "pause_at": pause_at, "pause_until": pause_until, "stall_at": 0}
        self.records.append(record)
        if arrive:
            self.deliver(record)
        return len(self.records) - 1

    def _segment(self, stream, segment_codes, count, words, whole_words=False):
        """Symbols as the lane takes them and the segment's words, padded so that no code follows the last."""
        code = stream.code
        for _ in range(50):
            if whole_words:
                symbols = stream.whole_words(self.rng, count, words)
            else:
                symbols = stream.symbols(self.rng, count, words)
            bits = code.encode(symbols)
            size = max(words, (len(bits) + 63) // 64)
            for pad_bit in (0, 1):
                packed = m.pack_bits(bits, pad_bit, size)
                decoded = m.decode_segment(packed, code.limit, code.offset, code.sym, segment_codes)
                if decoded == symbols[:segment_codes]:
                    return decoded, packed
        raise ValueError("no segment decodes to its own codes")

    def _least_used_slot(self):
        """The FIFO address that the fewest records have started at, nearest ahead of the next word."""
        here = len(self.map_words)
        return min(range(m.FIFO_WORDS), key=lambda slot: (fifo_starts[slot], (slot - here) % m.FIFO_WORDS))

    def align_next(self, slot):
        """Pad the last record with discarded words so that the next header lands in this map FIFO slot."""
        record = self.records[-1]
        if not self.map_words[-1].last:
            raise ValueError("padding must follow a record's last word")
        count = (slot - len(self.map_words)) % m.FIFO_WORDS
        for index in range(count):
            self.map_words.append(m.MapWord(self.rng.getrandbits(64)))
        record["sent"] += count

    def mark_stalls(self, lines):
        """Mark where the parser runs out of bank credits before each of the first lines.

        The lines must leave the parser time to reach each stall, and each line frees its own record's
        segments. A stall counts only where enough words follow it to fill the map FIFO.
        """
        geometry = self.geometry()
        credits = [geometry.bank_words] * geometry.segments
        steps = [(record, index) for record in self.records if not record["bad"]
                 for index in range(geometry.segments)]
        position = 0
        marked = 0
        for line in range(lines):
            while position < len(steps):
                record, index = steps[position]
                charge = geometry.charge(record["lengths"][index])
                if credits[index] < charge:
                    break
                credits[index] -= charge
                position += 1
            if position < len(steps):
                record, index = steps[position]
                waiting = record["start"] + m.segment_bounds(record["lengths"], self.lanes)[index][0]
                if len(self.map_words) - waiting > m.FIFO_WORDS + 40 and record["stall_at"] == 0:
                    record["stall_at"] = waiting - record["start"]
                    marked += 1
            for index in range(geometry.segments):
                credits[index] += geometry.charge(self.records[line]["lengths"][index])
        if marked == 0:
            raise ValueError("the records fit the lane buffers, so the parser never stalls")

    def deliver(self, record, first=0, last=None):
        """Hand a record's segments to the lanes as the parser would forward them."""
        if record["bad"]:
            return
        geometry = record["geometry"]
        bounds = m.segment_bounds(record["lengths"], self.lanes)
        end = record["words"]
        for index in range(first, geometry.segments if last is None else last):
            start, stop = bounds[index]
            if start >= end:
                break
            if stop <= end:
                symbols = record["decoded"][index]
                complete = True
            else:
                symbols = self.partial(record, index, end - start)
                complete = False
            block = self.block(symbols)
            self.lane_models[index].arrive(m.Segment(record["line"], symbols, block, geometry.width, complete))

    def partial(self, record, index, words):
        """Symbols of the first words of a record's segment."""
        code = self.streams[index // self.lanes].code
        return m.decode_segment(record["segments"][index][:words], code.limit, code.offset, code.sym,
                                record["geometry"].codes)

    def block(self, symbols):
        """Store a symbol block at a word boundary and return its first word."""
        start = len(self.symbol_words)
        for first in range(0, len(symbols), 16):
            value = 0
            for offset, symbol in enumerate(symbols[first:first + 16]):
                value |= symbol << (4 * offset)
            self.symbol_words.append(value)
        if start >= NO_BLOCK or len(self.symbol_words) > NO_BLOCK:
            raise ValueError("symbol blocks outgrow the block field")
        return start

    # Pixel lines

    def line(self, index, frame_start=False, beats=None, gap=16, wait=0, gray=GRAY_RANDOM, back_to_back=False,
             frame=0, flexible=(), spacing=None, overrun=None, irregular=False, sync_idle=False, hold=False):
        """Plan one line and the outcome of each lane.

        At an overrun beat every lane counts an underflow, and the beats from it to the line's end are
        not checked.
        """
        if frame_start:
            self.frame_width = self.line_width
        if beats is None:
            beats = self.frame_width // 4
        if spacing is None:
            spacing = 2 if self.lanes == 2 else 1
        outcomes = []
        for lane_index, lane in enumerate(self.lane_models):
            outcome = lane.line_start(index, frame_start, beats, self.frame_width)
            if lane_index in flexible:
                outcome.low = 0
                outcome.high = max(outcome.high, m.codes_for_beats(beats, self.lanes)) if outcome.block is not None else 0
                outcome.counted = True
            if overrun is not None:
                limit = m.codes_for_beats(overrun, self.lanes)
                outcome.low = min(outcome.low, limit)
                outcome.high = min(outcome.high, limit)
                outcome.counted = True
                lane.cut_line = False
            outcomes.append(outcome)
        flags = ((FLAG_VSYNC if frame_start else 0) | (FLAG_BACK_TO_BACK if back_to_back else 0)
                 | (FLAG_IRREGULAR if irregular else 0) | (FLAG_SYNC_IDLE if sync_idle else 0)
                 | (FLAG_HOLD if hold else 0))
        self.lines.append({"index": index, "frame": frame, "flags": flags, "beats": beats, "gap": gap,
                           "wait": wait, "gray": gray, "outcomes": outcomes, "first_beat": 0, "spacing": spacing,
                           "width": self.frame_width, "overrun": NO_OVERRUN if overrun is None else overrun})
        return len(self.lines) - 1

    def split_line(self, beats, gap):
        """End the last line's beats early and give the rest after a pause with no sync."""
        line = self.lines[-1]
        rest = dict(line)
        rest.update(flags=FLAG_CONTINUED | (line["flags"] & FLAG_IRREGULAR), beats=line["beats"] - beats, gap=gap,
                    wait=0, first_beat=beats)
        line["beats"] = beats
        self.lines.append(rest)
        return len(self.lines) - 1

    # Files

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// made by {SCRIPT} (python3 {SCRIPT}), run {self.name}"

        def dump(name, width, values):
            digits = (width + 3) // 4
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header + "\n")
                handle.write(f"{len(values):0{digits}x}\n")
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        registers = []
        for writes in self.register_sets:
            registers.append((0xFFFF << 16) | len(writes))
            registers.extend((address << 16) | data for address, data in writes)
        dump("registers.hex", 32, registers)

        dump("map.hex", 68, [(int(w.user) << 65) | (int(w.last) << 64) | w.data for w in self.map_words])

        records = []
        for record in self.records:
            records.append((record["start"] << 40) | (record["sent"] << 24) | (record["gate"] << 8)
                           | int(record["hold"]))
            records.append((record["pause_at"] << 32) | (record["pause_until"] << 16) | record["stall_at"])
        dump("records.hex", 64, records)

        lines = []
        for line in self.lines:
            lines.append((line["gray"] << 56) | (line["flags"] << 48) | (line["gap"] << 32)
                         | (line["beats"] << 16) | line["wait"])
            lines.append((line["spacing"] << 56) | (self.lanes << 48) | (line["first_beat"] << 32)
                         | (line["frame"] << 16) | line["index"])
            lines.append((line["width"] << 16) | line["overrun"])
            for outcome in line["outcomes"]:
                block = NO_BLOCK if outcome.block is None else outcome.block
                lines.append((block << 48) | (outcome.low << 32) | (outcome.high << 16) | int(outcome.counted))
        dump("lines.hex", 64, lines)

        dump("symbols.hex", 64, self.symbol_words)
        print(f"  {self.name}: {self.lanes} lanes, {len(self.register_sets)} register sets, {len(self.records)} "
              f"records, {len(self.map_words)} map words, {len(self.lines)} lines, {len(self.symbol_words)} "
              f"symbol words")


def plane_registers(tables, streams):
    values = []
    for plane in range(4):
        registers = tables[plane].registers()
        registers.update(streams[plane].code.registers())
        values.append(registers)
    return values


def compact_registers(tables, streams):
    """Band 3 offsets and slopes only: anchors stay at zero, so every gray uses band 3."""
    values = []
    for plane in range(4):
        registers = {16 * 3 + code: tables[plane].offsets[3][code] & 0xFFF for code in range(16)}
        registers.update({0x060 + s: tables[plane].slopes[s] for s in range(32)})
        registers.update(streams[plane].code.registers())
        values.append(registers)
    return values


def standard_tables(rng):
    return [m.reference_tables(plane, rng) for plane in range(4)]


def complemented(tables):
    """Offsets and slopes with every bit inverted, anchors kept."""
    result = copy.deepcopy(tables)
    for plane in result:
        plane.offsets = [[-value - 1 for value in row] for row in plane.offsets]
        plane.slopes = [0xFFF - value for value in plane.slopes]
    return result


# Tables of the workload run, which the dense run inverts
workload_tables = []

# Runs

def run_workload():
    run = Run("workload", 1)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    workload_tables[:] = tables
    run.program(plane_registers(tables, run.streams))

    # Start the pixels once record 0 is in, with every lane buffer empty, and run the lines back to back.
    # Every other line takes its sync in the idle cycle before it.
    for line in range(20):
        run.record(line)
    for line in range(20):
        run.line(line, frame_start=line == 0, wait=1 if line == 0 else 0, back_to_back=line > 0, gap=4,
                 sync_idle=line % 2 == 1)
    return run


def run_dense():
    run = Run("dense", 2)

    # Invert the workload's offsets and slopes, so that every bit of every entry is 1 in one of the two runs
    tables = complemented(workload_tables)
    run.streams = [PlaneStream(CODE_1BIT, 2) for _ in range(4)]
    run.program(plane_registers(tables, run.streams))

    # Fill the lane buffers with 2-bit lines, then follow them back to back with 4-bit lines. Each 4-bit
    # record needs 62% of the map link, and no lane may underflow.
    sparse = [run.streams[0].words(run.geometry().codes)] * 8
    dense = [2 * words for words in sparse]
    for line in range(9):
        run.record(line, lane_words=sparse if line < 4 else dense)
    for line in range(9):
        run.line(line, frame_start=line == 0, wait=1 if line == 0 else 0, back_to_back=line > 0,
                 gap=1500 if line == 0 else 4)

    # Write new codes in blanking, with 6 bits a code in plane R and 12 in plane B. Two 12-bit segments
    # fill 480 of a lane's 512 words.
    run.streams = [PlaneStream(CODE_3BIT, 3), PlaneStream(CODE_6BIT, 6),
                   PlaneStream(CODE_3BIT, 3), PlaneStream(CODE_12BIT, 12)]
    run.program(plane_registers(tables, run.streams))
    first = len(run.records)
    for line in range(3):
        run.record(line, hold=line == 0)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=first + line + 1, gap=200, frame=1)
    return run


def run_reset_core():
    run = Run("reset_core", 3)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    for line in range(4):
        run.record(line, gate=NO_GATE if line == 0 else line - 1)
        run.line(line, frame_start=line == 0, wait=line + 1)
    half = m.codes_for_beats(run.lines[-1]["beats"] // 2, run.lanes)
    run.lines[-1]["outcomes"] = [m.LaneOutcome(o.block, half, half, False) for o in run.lines[-1]["outcomes"]]

    # Reset in line 3 while record 4 is on the way, then more of the old frame than a lane buffer holds
    run.record(4, gate=2, arrive=False)
    run.core_reset()
    for line in range(5, 15):
        run.record(line, gate=3, cut_at=300 if line == 8 else None)
    run.program(compact_registers(tables, run.streams))
    run.line(4, gap=40)
    run.line(5, gap=40)

    # Start a frame with no line 0 segment listed, so that the line 1 record that follows must be dropped
    start = run.line(0, frame_start=True, gap=40, frame=1)
    index = run.record(1, gate=start)
    run.line(1, wait=index + 1, frame=1)

    # Hold the next frame's records until the tables are back
    first = len(run.records)
    for line in range(3):
        run.record(line, hold=line == 0)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=first + line + 1, frame=2)
    return run


def run_reset_map():
    run = Run("reset_map", 4)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    for line in range(4):
        run.record(line, gate=NO_GATE if line < 2 else line - 2)

    # Cut record 4 inside segment 5 by the map reset
    geometry = run.geometry()
    segment_words = run.streams[0].words(geometry.codes)
    cut_words = geometry.header_words + segment_words * 5 + 24
    record = run.record(4, gate=2, arrive=False, pause_at=cut_words)
    run.deliver(run.records[record], last=5)
    for line in range(4):
        run.line(line, frame_start=line == 0, wait=line + 1)
    for line in range(5, 8):
        run.record(line, gate=line - 2)
    start = m.segment_bounds(run.records[record]["lengths"], run.lanes)[5][0]
    partial = run.partial(run.records[record], 5, cut_words - start)
    outcome_line = run.line(4, wait=5)
    outcome = run.lines[outcome_line]["outcomes"][5]
    outcome.block = run.block(partial)
    outcome.low = len(partial)
    outcome.high = len(partial)
    outcome.counted = True
    for line in range(5, 8):
        run.line(line, wait=line + 1)
    return run


def run_faults():
    run = Run("faults", 5)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    geometry = run.geometry()
    every = range(geometry.segments)
    segment_words = run.streams[0].words(geometry.codes)

    # Start each record that follows a record end at the map FIFO address that the fewest records have used, so
    # that the runs together carry record flags at as many addresses as they can
    run.spread = True

    # Segments one word long, one code short and one code long in every lane, with words to discard after a record
    run.record(0)
    run.record(1, extra_words=1, filler=3)
    run.record(2, codes={lane: geometry.codes - 1 for lane in every})
    run.record(3, codes={lane: geometry.codes + 1 for lane in every}, filler=1)
    for line in range(4):
        run.line(line, frame_start=line == 0, wait=line + 1)

    # Wrong line index, a length below the range, a record for four lanes, an early end and a line of 646 beats
    run.record(4, header_line=1)
    run.record(5)
    run.record(6, bad_length=(3, geometry.min_words - 1))
    run.record(7, geometry=m.Geometry(4, geometry.width), filler=2)

    # Follow the early record with words that must not join its segment
    run.record(8, cut_at=400, filler=3)
    run.record(9)
    for line in range(4, 10):
        run.line(line, wait=line + 1, beats=geometry.beats + 6 if line == 9 else None)

    # A record for 3,840-pixel lines and a length above the range, with the map running ahead
    run.record(10, geometry=run.geometry(3840))
    run.record(11, bad_length=(7, geometry.max_words + 1))
    for line in range(12, 18):
        run.record(line)
    run.line(10, wait=14)
    for line in range(11, 17):
        run.line(line, wait=min(line + 2, 18))

    # Frame start in mid-line
    for line in range(3):
        run.record(line)
    run.line(17, beats=geometry.beats // 2, wait=18)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=19 + line, frame=1)

    # Records cut by the next header in every lane, and a record that ends in its header
    waits = [run.record(3, cut_at=geometry.header_words + segment_words * 5 + 30, cut_last=False) + 1,
             run.record(4) + 1]
    waits.append(run.record(5, cut_at=2) + 1)
    run.record(6, cut_at=1)
    waits.append(run.record(6) + 1)
    for line in range(3, 7):
        run.line(line, wait=waits[line - 3], frame=1)
    cut_lanes = [5, 2, 7, 0, 3, 6, 4, 1]
    for step, lane in enumerate(cut_lanes):
        index = run.record(7 + step, cut_at=geometry.header_words + segment_words * lane + 4 + 3 * (step % 5),
                           cut_last=False)
        run.line(7 + step, wait=index + 1, frame=1)
    index = run.record(7 + len(cut_lanes), filler=2)
    run.line(7 + len(cut_lanes), wait=index + 1, frame=1)

    # Frame with no line 0 record, whose records for lines 0 to 2 arrive late after words to discard.
    # The lanes hold them through line 2 and use them in the next frame.
    run.line(0, frame_start=True, wait=index + 1, frame=2)
    gate = run.line(1, wait=index + 1, frame=2)
    first = run.record(0, gate=gate)
    run.record(1, gate=gate)
    run.record(2, gate=gate)
    run.line(2, wait=first + 3, frame=2)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=first + line + 1, frame=3)

    # Short segments whose last code ends a word, of a different length in each lane
    index = run.record(3, codes={lane: 700 + 61 * lane for lane in every}, whole_words=True)
    run.line(3, wait=index + 1, frame=3)

    # Lines 4 to 6 end one code short in every lane and lines 4 and 5 have long segments. No line from line 3
    # on reaches its last code, so each segment leaves the list only as the next line starts, and the records
    # of lines 6 and 7 fit the lane buffers only once those line starts have retired the segment ahead.
    short = {lane: geometry.codes - 1 for lane in every}
    for line in range(4, 8):
        if line < 6:
            index = run.record(line, codes=short, lane_words=[200] * geometry.segments)
        else:
            index = run.record(line, codes=short if line == 6 else None)
        run.line(line, wait=index + 1, frame=3)

    # Header of a later line than the pixels, which must not be retired while it waits at the head
    first = run.record(8, header_line=10)
    run.record(9)
    for line in range(8, 10):
        run.line(line, wait=first + line - 7, frame=3)
    return run


def run_underflow():
    run = Run("underflow", 6)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    run.spread = True
    run.record(0)
    run.record(1)
    run.line(0, frame_start=True, wait=1)
    run.line(1, wait=2)

    # Hold record 2 inside segment 2 (plane R, lane 0) over the start of line 2
    geometry = run.geometry()
    hold_words = geometry.header_words + run.streams[0].words(geometry.codes) * 2 + 20
    record = run.record(2, arrive=False, pause_at=hold_words, pause_until=2)
    run.deliver(run.records[record], last=3)
    code = run.streams[1].code
    start = m.segment_bounds(run.records[record]["lengths"], run.lanes)[2][0]
    written = run.records[record]["segments"][2][:hold_words - start]
    partial = run.partial(run.records[record], 2, hold_words - start)
    certain, possible = m.available_codes(written, code.limit, code.offset, code.sym, geometry.codes)
    held = run.line(2, wait=0, gap=400)
    outcome = run.lines[held]["outcomes"][2]
    outcome.block = run.block(partial)
    outcome.low = certain
    outcome.high = possible
    outcome.counted = True
    run.deliver(run.records[record], first=3)
    run.record(3, gate=2)
    run.record(4, gate=2)
    run.line(3, wait=4)
    run.line(4, wait=5)

    # Stop the map for lines 5 and 6
    run.record(7, gate=6)
    run.line(5, wait=5, gap=200)
    run.line(6, wait=5, gap=200)
    run.line(7, wait=6)
    for line in range(8, 10):
        run.record(line, gate=7)
    run.line(8, wait=7)
    run.line(9, wait=8)
    return run


def run_ring():
    run = Run("ring", 7)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(plane_registers(tables, run.streams), {0x004: 3})
    run.spread = True

    # Frame 0 on the first tables, its last line paused two beats before its end
    for line in range(3):
        run.record(line)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=64)
    run.split_line(run.lines[-1]["beats"] - 2, 600)

    # New slopes for plane W in blanking
    changed = m.reference_tables(0, run.rng)
    run.program([{0x060 + s: changed.slopes[s] for s in range(32)}, {}, {}, {}])

    # Frame 1 with a change of plane R anchor 3 in line 1 and no record for line 2
    run.record(0, gate=2)
    run.record(1, gate=2)
    for line in range(3):
        last = run.line(line, frame_start=line == 0, wait=4 + min(line, 1), gap=64, frame=1)
    run.program([{}, {0x043: tables[1].anchors[3] - 150}, {}, {}])

    # Frame 2 after STATUS clearing, which holds its first record back
    for line in range(2):
        run.record(line, gate=last, hold=line == 0)
        run.line(line, frame_start=line == 0, wait=6 + line, gap=64, frame=2)
    return run


def run_credits():
    run = Run("credits", 9)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    geometry = run.geometry()
    lanes = geometry.segments
    short = geometry.min_charge - 1
    long = 11 * geometry.codes // 64

    # Give lane k a long segment in record k + 1, so that each lane in turn is the first to run out of credits
    # while the pixels wait, and the map port stops each time. The short segments are charged the minimum but
    # hold a word less, so that a lane's list fills up with its write pointer away from the head segment's start.
    for line in range(lanes + 4):
        words = [short] * lanes
        if 1 <= line <= lanes:
            words[line - 1] = long
        run.record(line, lane_words=words)

    # Records for the line after each power of two from 256, so that every bit of the line index is used
    tall = {line: run.record(line) for line in (257, 513, 1025, 2049)}
    run.mark_stalls(lanes + 1)
    for line in range(lanes + 1):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=3000 if line == 0 else 1200)
    for line in range(lanes + 1, lanes + 4):
        run.line(line, wait=line + 1)

    # Reach them through lines of one beat
    for line in range(lanes + 4, 2050):
        if line in tall:
            last = run.line(line, wait=tall[line] + 1)
        else:
            run.line(line, beats=1, gap=2)

    # Fill every lane's segment list while the pixels wait, with the write pointers short of the head segment's
    # start, then restart the lanes at the head through a line that has no record
    first = len(run.records)
    for line in range(2051, 2060):
        run.record(line, lane_words=[short] * lanes, gate=last)

    # Eight of these segments take all the credits of a lane, so the parser must stop at the ninth record.
    # A lane that has lost a returned credit on the way stops it a record sooner.
    run.records[-1]["stall_at"] = geometry.header_words
    run.line(2050, wait=first + 1, gap=6000)
    run.line(2051, wait=first + 1)

    # Start a frame with no line 0 segment listed, then send three records of long segments that every lane
    # drops. A lane that returns fewer credits than the parser charged can't take the third one.
    start = run.line(0, frame_start=True, wait=first + 1, gap=200, frame=1)
    dropped = [run.record(1, gate=start, lane_words=[long] * lanes) for _ in range(3)]
    index = run.record(0)
    run.line(1, wait=dropped[-1] + 1, frame=1)
    run.line(0, frame_start=True, wait=index + 1, frame=2)
    return run


def run_late():
    run = Run("late", 10)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))

    # Send each record when the last 10 to 13 beats of the line before it start, after line gaps of 40 to 42
    # cycles that move the map clock's phase. Its first words then reach the lane buffer at many points around
    # that line's last beat, so the line ends with 0 to 3 of the next segment's codes in the symbol FIFO.
    steps = [(tail, gap) for gap in (40, 41, 42) for tail in (10, 11, 12, 13)]
    run.record(0)
    for line, (tail, gap) in enumerate(steps):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=gap)
        part = run.split_line(run.lines[-1]["beats"] - tail, 1)
        run.record(line + 1, gate=part)
    run.line(len(steps), wait=len(steps) + 1, gap=40)
    frame_start_sweep(run, FRAME_START_GAPS)
    return run


# Gaps before the frame starts of the sweep, in cycles. They are set so that one step makes a list take a
# segment's first word in the cycle of the frame start, and they must move with the delay from the map port
# to the lists.
FRAME_START_GAPS = tuple(range(142, 151))


def frame_start_sweep(run, gaps, tail=8, beats=16):
    """Frame starts that meet the first word of a segment at the lists.

    Frame A of each step leaves every list in step and with no line 0 segment, and frame B starts on it.
    The record of B's line 1 is sent as A's last line ends, so that the first words of its segments reach
    the lists around B's frame start, and the gap before B moves that frame start a cycle at a time. A
    list must then drop every segment until one of line 0 arrives, which B's line 2 shows. Short lines
    and 20-word segments keep the steps short.
    """
    geometry = run.geometry()
    short = {"lane_words": [geometry.min_words] * geometry.segments,
             "codes": {lane: 400 for lane in range(geometry.segments)}}
    frame = run.lines[-1]["frame"] + 1
    first = run.record(0, **short)
    run.record(1, **short)
    for gap in gaps:
        run.line(0, frame_start=True, beats=beats, wait=first + 1, gap=40, frame=frame)
        run.line(1, beats=beats, wait=first + 2, gap=40, frame=frame)
        part = run.split_line(beats - tail, 1)
        run.record(1, gate=part, **short)
        start = run.line(0, frame_start=True, beats=beats, gap=gap, frame=frame + 1)
        later = run.record(2, gate=start, **short)
        run.line(1, beats=beats, gap=40, frame=frame + 1)
        last = run.line(2, beats=beats, wait=later + 1, gap=40, frame=frame + 1)
        first = run.record(0, gate=last, **short)
        run.record(1, gate=last, **short)
        frame += 2
    run.line(0, frame_start=True, beats=beats, wait=first + 2, gap=40, frame=frame)


def run_codes():
    run = Run("codes", 8)
    run.streams = [PlaneStream(CODE_1BIT, 1, fixed_symbol=0) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(plane_registers(tables, run.streams))

    # One-bit codes with the map far ahead. Segments of 20 words are charged 64, so every lane's list holds
    # 8 of them when its buffer's credits run out.
    for line in range(10):
        run.record(line)
    run.mark_stalls(1)
    for line in range(10):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=3000 if line == 0 else 16,
                 gray=GRAY_SPECIAL if line % 3 == 2 else GRAY_RANDOM)

    # Twelve-bit codes and clamping tables, written in blanking
    run.streams = [PlaneStream(CODE_12BIT, 12) for _ in range(4)]
    clamps = [m.clamp_tables(plane, run.rng) for plane in range(4)]
    run.program(plane_registers(clamps, run.streams))
    for line in range(2):
        run.record(line, hold=line == 0)
    run.line(0, frame_start=True, wait=11, gray=GRAY_SPECIAL, frame=1)
    run.line(1, wait=12, gap=200, frame=1)
    return run


def run_wide():
    run = Run("wide", 11)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))

    # Frame 0 at the reset width, and records made for it for the next frame's first two lines
    for line in range(4):
        run.record(line % 2)
    run.line(0, frame_start=True, wait=1, gap=64)

    # A width of 3,840 written between the lines of frame 0, which keeps its width to its end
    run.program([{}, {}, {}, {}], {TOP_LINE_WIDTH: 3840})
    run.line(1, wait=2, gap=64, hold=True)

    # Put plane B on 12-bit codes in blanking. A 360-word segment leaves no room for the next one in a
    # 512-word buffer, so each is written only after the line before has retired its own.
    run.streams[3] = PlaneStream(CODE_12BIT, 12)
    run.program([{}, {}, {}, run.streams[3].code.registers()])

    # Run frame 1 at 3,840, in which the lines whose segments were made for 2,560 pass uncorrected
    first = len(run.records)
    for line in range(2, 5):
        run.record(line, hold=line == 2)
    for line in range(5):
        run.line(line, frame_start=line == 0, wait=first + max(1, line - 1), gap=64, frame=1)

    # Frame 2 at 3,840 from its first line
    first = len(run.records)
    for line in range(2):
        run.record(line)
        run.line(line, frame_start=line == 0, wait=first + line + 1, gap=64, frame=2)
    return run


def run_overrun():
    run = Run("overrun", 12)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))

    # A beat one cycle after the one before it in mid-line, then a line that must be corrected again. The
    # records of lines 3 and 4 wait for the flags to be read and cleared.
    for line in range(4):
        run.record(line, hold=line == 3)
    run.line(0, frame_start=True, wait=1)
    run.line(1, wait=2, overrun=300)
    run.line(2, wait=3)

    # Beats two and three cycles apart, with no overrun
    run.line(3, wait=4, irregular=True)

    # Overrun beats that start a line and a frame, each straight after the last beat of the line before
    for line in range(4, 6):
        run.record(line, hold=line == 4)
    for line in range(2):
        run.record(line)
    run.line(4, wait=5)
    run.line(5, back_to_back=True, overrun=0)
    run.line(0, frame_start=True, back_to_back=True, overrun=0, frame=1)
    run.line(1, wait=8, frame=1)
    return run


def run_four():
    run = Run("four", 13, lanes=4)
    run.streams = [PlaneStream(CODE_3BIT, 3) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(plane_registers(tables, run.streams))

    # Lines of 3,840 pixels back to back at a beat every cycle, from empty lane buffers
    for line in range(8):
        run.record(line)
    for line in range(8):
        run.line(line, frame_start=line == 0, wait=1 if line == 0 else 0, back_to_back=line > 0, gap=4)
    return run


def main():
    print("generating cases into tests/cases")
    runs = [run_workload(), run_dense(), run_reset_core(), run_reset_map(), run_faults(), run_underflow(),
            run_ring(), run_codes(), run_credits(), run_late(), run_wide(), run_overrun(), run_four()]
    for run in runs:
        run.write()
    used = sum(1 for count in fifo_starts if count)
    print(f"  records start at {used} of the {m.FIFO_WORDS} map FIFO addresses")
    write_vectors()
    print("done")


def write_vectors():
    rng = random.Random(99)
    folder = os.path.join(CASES, "correction")
    os.makedirs(folder, exist_ok=True)
    vectors = []
    for index in range(4000):
        if index % 4 == 0:
            tables = m.clamp_tables(index % 4, rng)
        else:
            tables = m.reference_tables(index % 4, rng)
        if index % 5 == 0:
            tables.offsets = [[rng.randrange(-2048, 2048) for _ in range(16)] for _ in range(4)]
            tables.slopes = [rng.randrange(4096) for _ in range(32)]
        code = rng.randrange(16)
        pick = rng.randrange(4)
        if pick == 0:
            gray = rng.choice([0, 1, 1022, 1023] + tables.anchors + [a - 1 for a in tables.anchors])
        else:
            gray = rng.randrange(1024)
        gray = max(0, min(1023, gray))
        column = [tables.offsets[band][code] & 0xFFF for band in range(4)]
        value = tables.correct(gray, code)
        word = gray
        for item in column:
            word = (word << 12) | item
        for anchor in tables.anchors:
            word = (word << 10) | anchor
        for recip in tables.recips:
            word = (word << 16) | recip
        word = (word << 12) | tables.slopes[gray >> 5]
        word = (word << 12) | value
        vectors.append(word)
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        handle.write(f"// made by {SCRIPT} (python3 {SCRIPT}): gray, T[0..3][c], a[0..3], r[0..2], "
                     "S[g>>5], corrected\n")
        handle.write(f"{len(vectors):048x}\n")
        for word in vectors:
            handle.write(f"{word:048x}\n")
    print(f"  correction: {len(vectors)} vectors")


if __name__ == "__main__":
    sys.exit(main())
