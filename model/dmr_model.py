"""Askeaton-DMR reference model"""

SYMBOLS = 16
MAX_BITS = 12
FIFO_WORDS = 256
WIDTHS = (2560, 3840)
LANE_COUNTS = (2, 4)


# Sizes that follow from the lane count and the line width

class Geometry:
    def __init__(self, lanes, width):
        if lanes not in LANE_COUNTS:
            raise ValueError(f"{lanes} lanes, not 2 or 4")
        if width not in WIDTHS:
            raise ValueError(f"line width {width}, not 2,560 or 3,840")
        self.lanes = lanes
        self.width = width
        self.codes = width // lanes
        self.segments = 4 * lanes
        self.beats = width // 4
        self.min_words = -(-self.codes // 64)
        self.max_words = -(-MAX_BITS * self.codes // 64)
        self.header_words = 1 + lanes
        self.bank_words = 1024 // lanes
        self.min_charge = self.bank_words // 8

    def charge(self, length):
        return max(length, self.min_charge)


def reset_width(lanes):
    return 2560 if lanes == 2 else 3840


def reset_active_lines(lanes):
    return 1440 if lanes == 2 else 2160


def latency(lanes):
    """Pixel pins to pixel pins: the partition's 9 + 4 / LANES - 1 cycles and two stages on each side."""
    return 9 + 4 // lanes - 1 + 4


def codes_for_beats(beats, lanes):
    return beats * 4 // lanes


def subpixel_place(beat, pixel, lanes):
    """Lane within the plane and code index of pixel `pixel` of a beat."""
    column = 4 * beat + pixel
    return column % lanes, column // lanes


# Canonical code

class CanonicalCode:
    def __init__(self, lengths):
        if len(lengths) != SYMBOLS:
            raise ValueError("a code needs a length for each of the 16 symbols")
        for length in lengths:
            if length < 0 or length > MAX_BITS:
                raise ValueError(f"code length {length} outside 0 to 12")
        kraft = sum(2 ** (MAX_BITS - length) for length in lengths if length)
        if kraft > 2 ** MAX_BITS:
            raise ValueError("code lengths break the Kraft inequality")
        self.lengths = list(lengths)

        # Order symbols by length, then by symbol value
        order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
        self.symbol_table = [symbol for _, symbol in order]
        count = [0] * (MAX_BITS + 2)
        for length, _ in order:
            count[length] += 1

        # Assign first codes and register values
        first = [0] * (MAX_BITS + 2)
        first_index = [0] * (MAX_BITS + 2)
        index = 0
        self.limit = [0] * (MAX_BITS + 1)
        self.offset = [0] * (MAX_BITS + 1)
        for length in range(1, MAX_BITS + 1):
            first_index[length] = index
            self.limit[length] = (first[length] + count[length]) * 2 ** (MAX_BITS - length)
            self.offset[length] = (first_index[length] - first[length]) % SYMBOLS
            first[length + 1] = (first[length] + count[length]) * 2
            index += count[length]

        # Build the encoder table
        self.code = {}
        rank = [0] * (MAX_BITS + 2)
        for length, symbol in order:
            self.code[symbol] = (first[length] + rank[length], length)
            rank[length] += 1

        # Pad the symbol register file with zeros
        self.sym = self.symbol_table + [0] * (SYMBOLS - len(self.symbol_table))

    def registers(self):
        values = {}
        for length in range(1, MAX_BITS + 1):
            values[0x080 + length - 1] = self.limit[length]
            values[0x090 + length - 1] = self.offset[length]
        for index in range(SYMBOLS):
            values[0x0A0 + index] = self.sym[index]
        return values

    def encode(self, symbols):
        bits = []
        for symbol in symbols:
            if symbol not in self.code:
                raise ValueError(f"symbol {symbol} has no code")
            value, length = self.code[symbol]
            bits.extend((value >> (length - 1 - k)) & 1 for k in range(length))
        return bits


def decode_step(window, limit, offset, sym):
    length = MAX_BITS
    for candidate in range(1, MAX_BITS + 1):
        if window < limit[candidate]:
            length = candidate
            break
    index = ((window >> (MAX_BITS - length)) + offset[length]) % SYMBOLS
    return sym[index], length


def walk_segment(words, limit, offset, sym):
    """Yield each code of a segment as (symbol, bits left before it); stops at a code that runs past the end."""
    total = 64 * len(words)
    stream = 0
    for word in words:
        stream = (stream << 64) | word
    position = 0
    while position < total:
        remaining = total - position
        if remaining >= MAX_BITS:
            window = (stream >> (remaining - MAX_BITS)) & 0xFFF
        else:
            window = (stream & ((1 << remaining) - 1)) << (MAX_BITS - remaining)
        symbol, length = decode_step(window, limit, offset, sym)
        if length > remaining:
            return
        yield symbol, remaining
        position += length


def decode_segment(words, limit, offset, sym, codes):
    """Symbols that a lane takes from a segment made for `codes` codes."""
    symbols = []
    for symbol, _ in walk_segment(words, limit, offset, sym):
        if len(symbols) == codes:
            break
        symbols.append(symbol)
    return symbols


def available_codes(words, limit, offset, sym, codes):
    """Codes a lane takes from a segment that is still being written, as a range.

    The lane may hold back from the last written word until the next one arrives, so only codes whose
    window ends before that word are certain. Every code that fits the written words is possible.
    """
    certain = 0
    possible = 0
    for _, remaining in walk_segment(words, limit, offset, sym):
        if possible == codes:
            break
        possible += 1
        if remaining >= MAX_BITS + 64:
            certain += 1
    return certain, possible


def pack_bits(bits, pad_bit=0, words=None):
    """Pack bits MSB first into 64-bit words, padded to a whole word or to a given count."""
    needed = (len(bits) + 63) // 64
    if words is None:
        words = needed
    if words < needed:
        raise ValueError("segment does not fit its length")
    padded = bits + [pad_bit] * (64 * words - len(bits))
    result = []
    for start in range(0, len(padded), 64):
        value = 0
        for bit in padded[start:start + 64]:
            value = (value << 1) | bit
        result.append(value)
    return result


# Map record

class MapWord:
    __slots__ = ("data", "last", "user")

    def __init__(self, data, last=False, user=False):
        self.data = data
        self.last = last
        self.user = user


def header_words(line, geometry, lengths):
    words = [(line & 0xFFF) | (geometry.width << 16) | (geometry.lanes << 32)]
    for group in range(geometry.lanes):
        value = 0
        for position in range(4):
            value |= (lengths[4 * group + position] & 0xFFFF) << (16 * position)
        words.append(value)
    return words


def build_record(line, segments, geometry, lengths=None):
    """Header and segments as stream words; lengths may override the true ones."""
    if len(segments) != geometry.segments:
        raise ValueError(f"a record for {geometry.lanes} lanes has {geometry.segments} segments")
    true_lengths = [len(segment) for segment in segments]
    for length in true_lengths:
        if not geometry.min_words <= length <= geometry.max_words:
            raise ValueError(f"segment of {length} words outside {geometry.min_words} to {geometry.max_words}")
    if lengths is None:
        lengths = true_lengths
    data = header_words(line, geometry, lengths) + [word for segment in segments for word in segment]
    words = [MapWord(value) for value in data]
    words[0].user = True
    words[-1].last = True
    return words


def segment_bounds(lengths, lanes):
    """Word span of each segment within its record."""
    bounds = []
    start = 1 + lanes
    for length in lengths:
        bounds.append((start, start + length))
        start += length
    return bounds


# Pixel correction

def sign12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def interpolate_offset(gray, column, anchors, recips):
    if gray < anchors[0]:
        return column[0]
    if gray >= anchors[3]:
        return column[3]
    if gray >= anchors[2]:
        band = 2
    elif gray >= anchors[1]:
        band = 1
    else:
        band = 0
    fraction = min(255, ((gray - anchors[band]) * recips[band]) // 256)
    return column[band] + ((column[band + 1] - column[band]) * fraction) // 256


def correct(gray, column, anchors, recips, slope):
    offset = interpolate_offset(gray, column, anchors, recips)
    value = (gray * 2 ** 14 + offset * slope + 2 ** 11) // 2 ** 12
    return max(0, min(4095, value))


class PlaneTables:
    def __init__(self, offsets, anchors, slopes):
        self.offsets = [[sign12(offsets[band][code]) for code in range(SYMBOLS)] for band in range(4)]
        self.anchors = list(anchors)
        self.recips = [min(0xFFFF, 2 ** 16 // (anchors[j + 1] - anchors[j])) for j in range(3)]
        self.slopes = list(slopes)

    def correct(self, gray, code):
        column = [self.offsets[band][code] for band in range(4)]
        return correct(gray, column, self.anchors, self.recips, self.slopes[gray >> 5])

    def registers(self):
        values = {}
        for band in range(4):
            for code in range(SYMBOLS):
                values[16 * band + code] = self.offsets[band][code] & 0xFFF
        for band in range(4):
            values[0x040 + band] = self.anchors[band]
        for band in range(3):
            values[0x044 + band] = self.recips[band]
        for segment in range(32):
            values[0x060 + segment] = self.slopes[segment]
        return values


def uncorrected(gray):
    return 4 * gray


# Lane behaviour at line level

class Segment:
    def __init__(self, index, symbols, block, width, complete=True):
        self.index = index
        self.symbols = symbols
        self.block = block
        self.width = width
        self.complete = complete


class LaneOutcome:
    """Codes below low are corrected and codes from high on are not; the lane may switch once between them."""

    def __init__(self, block, low, high, counted):
        self.block = block
        self.low = low
        self.high = high
        self.counted = counted


class LaneModel:
    """Segment list, line start judgement, retiring and frame alignment of one lane."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.segments = []
        self.state = "after_reset"
        self.next_after = None
        self.cut_line = False

    def arrive(self, segment):
        # Drop segments until a line 0 segment arrives while unaligned
        if self.state != "normal" and not self.segments and segment.index != 0:
            return
        self.segments.append(segment)

    def _candidate(self):
        if self.next_after is None:
            return self.segments[0] if self.segments else None
        if self.next_after in self.segments:
            position = self.segments.index(self.next_after)
            if position + 1 < len(self.segments):
                return self.segments[position + 1]
            return None
        return self.segments[0] if self.segments else None

    def line_start(self, line, frame_start, beats, width):
        """Outcome of a line of `beats` beats in a frame of active width `width`."""
        codes = codes_for_beats(beats, self.lanes)
        segment_codes = width // self.lanes

        # Align to the first frame start after reset or a missing line 0
        if frame_start and self.state != "normal":
            if self.segments and self.segments[0].index == 0:
                self.state = "normal"
                self.next_after = None
            else:
                self.state = "hunting"
                self.segments = []
                return LaneOutcome(None, 0, 0, True)
        if self.state == "after_reset":
            return LaneOutcome(None, 0, 0, False)
        if self.state == "hunting":
            return LaneOutcome(None, 0, 0, True)

        candidate = self._candidate()
        ambiguous = self.cut_line
        self.cut_line = False

        # Correct the line on its own segment, made for the frame's width
        if candidate is not None and candidate.index == line and candidate.width == width:
            del self.segments[:self.segments.index(candidate)]
            self.next_after = candidate
            corrected = min(len(candidate.symbols), segment_codes)
            if corrected < codes:
                outcome = LaneOutcome(candidate.block, corrected, corrected, True)
            else:
                self.cut_line = codes < segment_codes
                outcome = LaneOutcome(candidate.block, codes, codes, False)
            if ambiguous:
                outcome.low = 0
                outcome.counted = True
            return outcome

        # Retire older segments, then restart at the head, or behind it when
        # the head is the line's own segment
        if frame_start:
            while self.segments and self.segments[0].index != 0:
                self.segments.pop(0)
            if not self.segments:
                self.state = "hunting"
                return LaneOutcome(None, 0, 0, True)
        else:
            while self.segments and self.segments[0].index < line:
                self.segments.pop(0)
        own = self.segments[0] if self.segments and self.segments[0].index == line else None
        self.next_after = own
        return LaneOutcome(None, 0, 0, True)


# Symbol streams

def weights_for_average(lengths, target):
    """Weights proportional to 2**(-beta*length), with beta set for the mean length."""
    used = [length for length in lengths if length]

    def mean(beta):
        weights = [2 ** (-beta * length) if length else 0.0 for length in lengths]
        total = sum(weights)
        return sum(w * l for w, l in zip(weights, lengths)) / total, weights

    low, high = -4.0, 8.0
    if not min(used) <= target <= max(used):
        raise ValueError("target mean length outside the code's lengths")
    for _ in range(80):
        middle = (low + high) / 2
        value, _ = mean(middle)
        if value > target:
            low = middle
        else:
            high = middle
    return mean((low + high) / 2)[1]


def symbols_with_bits(code, rng, target_bits, weights, count, slack=63):
    """Draw symbols, then trade codes until the total bit count is within slack below target."""
    symbols = rng.choices(range(SYMBOLS), weights=weights, k=count)
    lengths = code.lengths
    total = sum(lengths[s] for s in symbols)
    used = [s for s in range(SYMBOLS) if lengths[s]]
    for _ in range(200000):
        if target_bits - slack <= total <= target_bits:
            return symbols
        position = rng.randrange(count)
        old = symbols[position]
        if total > target_bits:
            choices = [s for s in used if lengths[s] < lengths[old]]
        else:
            choices = [s for s in used if lengths[s] > lengths[old]]
        if not choices:
            continue
        new = rng.choice(choices)
        if total > target_bits and total - lengths[old] + lengths[new] < target_bits - slack:
            continue
        if total < target_bits and total - lengths[old] + lengths[new] > target_bits:
            continue
        symbols[position] = new
        total += lengths[new] - lengths[old]
    raise ValueError("could not reach the segment's bit count")


def reference_tables(plane, rng):
    anchors = [40 + 6 * plane + rng.randrange(20), 300 + rng.randrange(60),
               560 + rng.randrange(80), 880 + rng.randrange(60)]
    offsets = []
    for band in range(4):
        row = []
        for code in range(SYMBOLS):
            magnitude = 90 + 23 * band + 29 * code + 7 * plane + rng.randrange(12)
            row.append(magnitude if code % 2 == 0 else -magnitude)
        offsets.append(row)
    slopes = [620 + 95 * segment + 11 * plane + rng.randrange(30) for segment in range(32)]
    return PlaneTables(offsets, anchors, slopes)


def clamp_tables(plane, rng):
    tables = reference_tables(plane, rng)
    for band in range(4):
        tables.offsets[band][15] = 2047
        tables.offsets[band][14] = -2048
    for segment in (0, 1, 30, 31):
        tables.slopes[segment] = 4095
    return tables
