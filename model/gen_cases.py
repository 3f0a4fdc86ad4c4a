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
FLAG_VSYNC = 1
FLAG_BACK_TO_BACK = 2
FLAG_CONTINUED = 4
GRAY_RANDOM = 0
GRAY_SPECIAL = 1

# Record starts per map FIFO address over the runs made so far
fifo_starts = [0] * m.FIFO_WORDS

CODE_3BIT = [2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 11, 12, 12]
CODE_6BIT = [4, 4, 4, 5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 8, 9, 10]
CODE_12BIT = [12] * 16
CODE_1BIT = [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9]


class PlaneStream:
    """Code and symbol statistics of one plane's segments."""

    def __init__(self, lengths, words, fixed_symbol=None):
        self.code = m.CanonicalCode(lengths)
        self.words = words
        self.fixed_symbol = fixed_symbol
        average = 64 * words / m.CODES_PER_SEGMENT
        if fixed_symbol is None and min(l for l in lengths if l) < average < max(lengths):
            self.weights = m.weights_for_average(lengths, average - 0.03)
        else:
            self.weights = [1.0 if l else 0.0 for l in lengths]

    def symbols(self, rng, count=m.CODES_PER_SEGMENT):
        if self.fixed_symbol is not None:
            return [self.fixed_symbol] * count
        if len(set(l for l in self.code.lengths if l)) == 1:
            return rng.choices(range(m.SYMBOLS), k=count)
        return m.symbols_with_bits(self.code, rng, 64 * self.words, self.weights, count)

    def whole_words(self, rng, count):
        """Codes that end exactly at a word boundary, so that the lane must stop on the word past the end."""
        words = max(m.MIN_SEGMENT_WORDS, round(self.words * count / m.CODES_PER_SEGMENT))
        return m.symbols_with_bits(self.code, rng, 64 * words, self.weights, count, slack=0)


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.register_sets = []
        self.registers = {}
        self.map_words = []
        self.records = []
        self.lines = []
        self.blocks = []
        self.lanes = [m.LaneModel() for _ in range(m.SEGMENTS)]
        self.streams = None
        self.resized = {}
        self.spread = False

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
        self.register_sets.append(writes)
        return len(self.register_sets) - 1

    def core_reset(self):
        self.registers = {}
        for lane in self.lanes:
            lane.reset()

    # Records

    def record(self, line, gate=NO_GATE, header_line=None, bad_length=None, cut_at=None, cut_last=True,
               codes=None, arrive=True, hold=False, pause_at=0, pause_until=NO_GATE, filler=0, whole_words=False,
               lane_words=None):
        """Build and queue one record; faults change what its header says or where it ends."""
        segments = []
        decoded = []
        for index in range(m.SEGMENTS):
            stream = self.streams[index // 4]
            if lane_words is not None and lane_words[index] != stream.words:
                stream = self._resized(stream, lane_words[index])
            count = m.CODES_PER_SEGMENT if codes is None else codes.get(index, m.CODES_PER_SEGMENT)
            words, symbols = self._segment(stream, count, whole_words)
            segments.append(words)
            decoded.append(symbols)
        lengths = [len(words) for words in segments]
        if bad_length is not None:
            lengths[bad_length[0]] = bad_length[1]
        header = line if header_line is None else header_line
        words = m.build_record(header, segments, lengths)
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
        record = {"start": start, "words": len(words) - filler, "sent": len(words), "gate": gate, "line": header,
                  "segments": segments, "decoded": decoded, "lengths": lengths,
                  "bad": bad_length is not None, "cut_at": cut_at, "hold": hold,
                  "pause_at": pause_at, "pause_until": pause_until, "stall_at": 0}
        self.records.append(record)
        if arrive:
            self.deliver(record)
        return len(self.records) - 1

    def _resized(self, stream, words):
        """The same code with symbol statistics for another segment length."""
        key = (tuple(stream.code.lengths), words)
        if key not in self.resized:
            self.resized[key] = PlaneStream(stream.code.lengths, words)
        return self.resized[key]

    def _segment(self, stream, count, whole_words=False):
        for _ in range(50):
            symbols = stream.whole_words(self.rng, count) if whole_words else stream.symbols(self.rng, count)
            bits = stream.code.encode(symbols)
            size = max(m.MIN_SEGMENT_WORDS, (len(bits) + 63) // 64)
            for pad_bit in (0, 1):
                words = m.pack_bits(bits, pad_bit, size)
                decoded = m.decode_segment(words, stream.code.limit, stream.code.offset, stream.code.sym)
                if decoded == symbols[:m.CODES_PER_SEGMENT]:
                    return words, decoded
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
        count = (slot - len(self.map_words)) % 256
        for index in range(count):
            self.map_words.append(m.MapWord(self.rng.getrandbits(64)))
        record["sent"] += count

    def mark_stalls(self, lines):
        """Mark where the parser runs out of bank credits before each of the first lines.

        The lines must leave the parser time to reach each stall, and each line frees its own record's
        segments. A stall counts only where enough words follow it to fill the map FIFO.
        """
        credits = [m.BANK_WORDS] * m.SEGMENTS
        steps = [(record, index) for record in self.records for index in range(m.SEGMENTS)]
        position = 0
        marked = 0
        for line in range(lines):
            while position < len(steps):
                record, index = steps[position]
                charge = max(record["lengths"][index], m.MIN_CHARGE)
                if credits[index] < charge:
                    break
                credits[index] -= charge
                position += 1
            if position < len(steps):
                record, index = steps[position]
                waiting = record["start"] + m.segment_bounds(record["lengths"])[index][0]
                if len(self.map_words) - waiting > m.FIFO_WORDS + 40 and record["stall_at"] == 0:
                    record["stall_at"] = waiting - record["start"]
                    marked += 1
            for index in range(m.SEGMENTS):
                credits[index] += max(self.records[line]["lengths"][index], m.MIN_CHARGE)
        if marked == 0:
            raise ValueError("the records fit the banks, so the parser never stalls")

    def deliver(self, record, first=0, last=None):
        """Hand a record's segments to the lanes as the parser would forward them."""
        if record["bad"]:
            return
        bounds = m.segment_bounds(record["lengths"])
        end = record["words"]
        for index in range(first, m.SEGMENTS if last is None else last):
            start, stop = bounds[index]
            if start >= end:
                break
            if stop <= end:
                symbols = record["decoded"][index]
                complete = True
            else:
                stream = self.streams[index // 4]
                symbols = m.decode_segment(record["segments"][index][:end - start], stream.code.limit,
                                           stream.code.offset, stream.code.sym)
                complete = False
            block = self._block(symbols)
            self.lanes[index].arrive(m.Segment(record["line"], symbols, block, complete))

    def _block(self, symbols):
        self.blocks.append(symbols)
        return len(self.blocks) - 1

    # Pixel lines

    def line(self, index, frame_start=False, beats=m.CODES_PER_SEGMENT, gap=16, wait=0,
             gray=GRAY_RANDOM, back_to_back=False, frame=0, flexible=()):
        outcomes = []
        for lane_index, lane in enumerate(self.lanes):
            outcome = lane.line_start(index, frame_start, beats)
            if lane_index in flexible:
                outcome.low = 0
                outcome.high = max(outcome.high, beats) if outcome.block is not None else 0
                outcome.counted = True
            outcomes.append(outcome)
        flags = (FLAG_VSYNC if frame_start else 0) | (FLAG_BACK_TO_BACK if back_to_back else 0)
        self.lines.append({"index": index, "frame": frame, "flags": flags, "beats": beats, "gap": gap,
                           "wait": wait, "gray": gray, "outcomes": outcomes, "first_beat": 0})
        return len(self.lines) - 1

    def split_line(self, beats, gap):
        """End the last line's beats early and give the rest after a pause with no sync."""
        line = self.lines[-1]
        rest = dict(line)
        rest.update(flags=FLAG_CONTINUED, beats=line["beats"] - beats, gap=gap, wait=0, first_beat=beats)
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
            lines.append((line["first_beat"] << 32) | (line["frame"] << 16) | line["index"])
            for outcome in line["outcomes"]:
                block = NO_BLOCK if outcome.block is None else outcome.block
                lines.append((block << 48) | (outcome.low << 32) | (outcome.high << 16) | int(outcome.counted))
        dump("lines.hex", 64, lines)

        symbols = []
        for block in self.blocks:
            padded = block + [0] * (m.CODES_PER_SEGMENT - len(block))
            for start in range(0, m.CODES_PER_SEGMENT, 16):
                value = 0
                for offset, symbol in enumerate(padded[start:start + 16]):
                    value |= symbol << (4 * offset)
                symbols.append(value)
        dump("symbols.hex", 64, symbols)
        print(f"  {self.name}: {len(self.register_sets)} register sets, {len(self.records)} records, "
              f"{len(self.map_words)} map words, {len(self.lines)} lines, {len(self.blocks)} symbol blocks")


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
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    workload_tables[:] = tables
    run.program(plane_registers(tables, run.streams))
    for line in range(18):
        run.record(line)
    for line in range(18):
        run.line(line, frame_start=line == 0, wait=1 if line == 0 else 0, back_to_back=line > 0, gap=4)
    return run


def run_dense():
    run = Run("dense", 2)
    run.streams = [PlaneStream(CODE_3BIT, 45), PlaneStream(CODE_6BIT, 90),
                   PlaneStream(CODE_3BIT, 45), PlaneStream(CODE_12BIT, 180)]
    # Invert the workload's offsets and slopes, so that every bit of every entry is 1 in one of the two runs
    tables = complemented(workload_tables)
    run.program(plane_registers(tables, run.streams))

    # Two 180-word segments don't fit a 256-word bank, and a segment is retired only at the next line
    # start, so the 12-bit plane may underflow on every line after the first.
    blue = range(12, 16)
    for line in range(6):
        run.record(line)
    run.mark_stalls(1)

    # Hold line 0 back until the parser has filled the 12-bit lane's bank and the map port has stopped
    for line in range(6):
        run.line(line, frame_start=line == 0, wait=1 if line == 0 else 0, gap=2500 if line == 0 else 1500,
                 flexible=blue if line > 0 else ())
    return run


def run_reset_core():
    run = Run("reset_core", 3)
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    for line in range(4):
        run.record(line, gate=NO_GATE if line == 0 else line - 1)
        run.line(line, frame_start=line == 0, wait=line + 1)
    run.lines[-1]["outcomes"] = [m.LaneOutcome(o.block, 480, 480, False) for o in run.lines[-1]["outcomes"]]

    # Reset in line 3 while record 4 is on the way, then more of the old frame than a bank holds
    run.record(4, gate=2, arrive=False)
    run.core_reset()
    for line in range(5, 12):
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
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    for line in range(4):
        run.record(line, gate=NO_GATE if line < 2 else line - 2)

    # Cut record 4 inside segment 5 by the map reset
    cut_words = 3 + 45 * 5 + 24
    record = run.record(4, gate=2, arrive=False, pause_at=cut_words)
    run.deliver(run.records[record], last=5)
    for line in range(4):
        run.line(line, frame_start=line == 0, wait=line + 1)
    for line in range(5, 8):
        run.record(line, gate=line - 2)
    stream = run.streams[1]
    start = m.segment_bounds(run.records[record]["lengths"])[5][0]
    partial = m.decode_segment(run.records[record]["segments"][5][:cut_words - start],
                               stream.code.limit, stream.code.offset, stream.code.sym)
    outcome_line = run.line(4, wait=5)
    outcome = run.lines[outcome_line]["outcomes"][5]
    outcome.block = run._block(partial)
    outcome.low = len(partial)
    outcome.high = len(partial)
    outcome.counted = True
    for line in range(5, 8):
        run.line(line, wait=line + 1)
    return run


def run_faults():
    run = Run("faults", 5)
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    every = range(m.SEGMENTS)

    # Start each record that follows a record end at the map FIFO address that the fewest records have used, so
    # that the runs together carry record flags at as many addresses as they can
    run.spread = True

    # Short and long segments in every lane, with words to discard after a record
    run.record(0)
    run.record(1, filler=3)
    run.record(2, codes={lane: 959 for lane in every})
    run.record(3, codes={lane: 961 for lane in every}, filler=1)
    for line in range(4):
        run.line(line, frame_start=line == 0, wait=line + 1)

    # Wrong line index, bad length, early end and a line of more than 960 beats
    run.record(4, header_line=1)
    run.record(5)
    run.record(6, bad_length=(3, 14))
    run.record(7, filler=2)

    # Follow the early record with words that must not join its segment
    run.record(8, cut_at=400, filler=3)
    run.record(9)
    for line in range(4, 10):
        run.line(line, wait=line + 1, beats=966 if line == 9 else m.CODES_PER_SEGMENT)

    # Missing record 10 with the map running ahead
    for line in range(11, 18):
        run.record(line)
    run.line(10, wait=14)
    for line in range(11, 17):
        run.line(line, wait=min(line + 1, 17))

    # Frame start in mid-line
    for line in range(3):
        run.record(line)
    run.line(17, beats=500, wait=17)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=18 + line, frame=1)

    # Records cut by the next header in every lane, and a record that ends in its header
    waits = [run.record(3, cut_at=3 + 45 * 9 + 30, cut_last=False) + 1, run.record(4) + 1]
    waits.append(run.record(5, cut_at=2) + 1)
    run.record(6, cut_at=1)
    waits.append(run.record(6) + 1)
    for line in range(3, 7):
        run.line(line, wait=waits[line - 3], frame=1)
    cut_lanes = [13, 2, 15, 0, 7, 10, 4, 12, 3, 1, 11, 14]
    for step, lane in enumerate(cut_lanes):
        index = run.record(7 + step, cut_at=3 + 45 * lane + 4 + 3 * (step % 5), cut_last=False)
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
    index = run.record(3, codes={lane: 400 + 23 * lane for lane in every}, whole_words=True)
    run.line(3, wait=index + 1, frame=3)

    # Header of a later line than the pixels, which must not be retired while it waits at the head
    first = run.record(4, header_line=6)
    run.record(5)
    for line in range(4, 6):
        run.line(line, wait=first + line - 3, frame=3)
    return run


def run_underflow():
    run = Run("underflow", 6)
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))
    run.spread = True
    run.record(0)
    run.record(1)
    run.line(0, frame_start=True, wait=1)
    run.line(1, wait=2)

    # Hold record 2 inside segment 6 over the start of line 2
    hold_words = 3 + 45 * 6 + 20
    record = run.record(2, arrive=False, pause_at=hold_words, pause_until=2)
    run.deliver(run.records[record], last=7)
    stream = run.streams[1]
    start = m.segment_bounds(run.records[record]["lengths"])[6][0]
    written = run.records[record]["segments"][6][:hold_words - start]
    partial = m.decode_segment(written, stream.code.limit, stream.code.offset, stream.code.sym)
    certain, possible = m.available_codes(written, stream.code.limit, stream.code.offset, stream.code.sym)
    held = run.line(2, wait=0, gap=400)
    outcome = run.lines[held]["outcomes"][6]
    outcome.block = run._block(partial)
    outcome.low = certain
    outcome.high = possible
    outcome.counted = True
    run.deliver(run.records[record], first=7)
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
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(plane_registers(tables, run.streams), {0x004: 3})
    run.spread = True

    # Frame 0 on the first tables, its last line paused before its 960th beat
    for line in range(3):
        run.record(line)
    for line in range(3):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=64)
    run.split_line(958, 600)

    # New slopes for plane W in blanking
    changed = m.reference_tables(0, run.rng)
    run.program([{0x060 + s: changed.slopes[s] for s in range(32)}, {}, {}, {}])

    # Frame 1 with a change of plane R anchor 3 in line 1 and no record for line 2
    run.record(0, gate=2)
    run.record(1, gate=2)
    for line in range(3):
        last = run.line(line, frame_start=line == 0, wait=4 + min(line, 1), gap=64, frame=1)
    run.program([{}, {0x043: tables[1].anchors[3] - 150}, {}, {}])

    # Frame 2 after STATUS clearing
    for line in range(2):
        run.record(line, gate=last)
        run.line(line, frame_start=line == 0, wait=6 + line, gap=64, frame=2)
    return run


def run_credits():
    run = Run("credits", 9)
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))

    # Give lane k a long segment in record k + 1, so that each lane in turn is the first to run out of bank
    # credits while the pixels wait, and the map port stops each time. The short segments are charged 32 words
    # but hold 31, so that a lane's list fills up with its bank's write pointer away from the head segment's start.
    for line in range(20):
        words = [31] * m.SEGMENTS
        if 1 <= line <= m.SEGMENTS:
            words[line - 1] = 170
        run.record(line, lane_words=words)
    # Records for the line after each power of two from 256, so that every bit of the line index is used
    tall = {line: run.record(line) for line in (257, 513, 1025, 2049)}
    run.mark_stalls(17)
    for line in range(17):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=3000 if line == 0 else 1200)
    for line in range(17, 20):
        run.line(line, wait=line + 1)

    # Reach them through lines of one beat
    for line in range(20, 2050):
        if line in tall:
            run.line(line, wait=tall[line] + 1)
        else:
            run.line(line, beats=1, gap=2)

    # Fill every lane's segment list while the pixels wait, with the write pointers short of the head segment's
    # start, then restart the lanes at the head through a line that has no record
    first = len(run.records)
    for line in range(2051, 2060):
        run.record(line, lane_words=[31] * m.SEGMENTS)
    run.line(2050, wait=first + 1, gap=6000)
    run.line(2051, wait=first + 1)

    # Start a frame with no line 0 segment listed, then send two records of 150-word segments that every lane
    # drops. A lane that returns fewer credits than the parser charged can't take the second one.
    start = run.line(0, frame_start=True, wait=first + 1, gap=200, frame=1)
    dropped = [run.record(1, gate=start, lane_words=[150] * m.SEGMENTS) for _ in range(2)]
    index = run.record(0)
    run.line(1, wait=dropped[-1] + 1, frame=1)
    run.line(0, frame_start=True, wait=index + 1, frame=2)
    return run


def run_late():
    run = Run("late", 10)
    run.streams = [PlaneStream(CODE_3BIT, 45) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(compact_registers(tables, run.streams))

    # Send each record when the last 22 to 25 beats of the line before it start, after line gaps of 40 to 43
    # cycles that move the map clock's phase. Its first words then reach the bank at many points around that
    # line's 960th beat, so the line ends with 0 to 3 of the next segment's codes in the symbol FIFO.
    steps = [(tail, gap) for gap in (40, 41, 42, 43) for tail in (22, 23, 24, 25)]
    run.record(0)
    for line, (tail, gap) in enumerate(steps):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=gap)
        part = run.split_line(m.CODES_PER_SEGMENT - tail, 1)
        run.record(line + 1, gate=part)
    run.line(len(steps), wait=len(steps) + 1, gap=40)
    return run


def run_codes():
    run = Run("codes", 8)
    run.streams = [PlaneStream(CODE_1BIT, 15, fixed_symbol=0) for _ in range(4)]
    tables = standard_tables(run.rng)
    run.program(plane_registers(tables, run.streams))

    # One-bit codes with the map far ahead, so that every bank is full before line 0
    for line in range(10):
        run.record(line)
    run.mark_stalls(1)
    for line in range(10):
        run.line(line, frame_start=line == 0, wait=line + 1, gap=3500 if line == 0 else 16,
                 gray=GRAY_SPECIAL if line % 3 == 2 else GRAY_RANDOM)

    # Twelve-bit codes and clamping tables, written in blanking
    run.streams = [PlaneStream(CODE_12BIT, 180) for _ in range(4)]
    clamps = [m.clamp_tables(plane, run.rng) for plane in range(4)]
    run.program(plane_registers(clamps, run.streams))
    for line in range(2):
        run.record(line, hold=line == 0)
    run.line(0, frame_start=True, wait=11, gray=GRAY_SPECIAL, frame=1)
    # Let the second line underflow, since its segments wait for the first line's to retire
    run.line(1, wait=11, gap=2000, frame=1, flexible=range(16))
    return run


def main():
    print("generating cases into tests/cases")
    runs = [run_workload(), run_dense(), run_reset_core(), run_reset_map(), run_faults(),
            run_underflow(), run_ring(), run_codes(), run_credits(), run_late()]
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
