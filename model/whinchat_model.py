# ------------------------------------------------------------------
# whinchat_model.py: bit-exact reference model of whinchat-hdr
# ------------------------------------------------------------------

from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

KNEES             = 8
FILL              = 2048
ESCAPE_Q          = 11
FIRST_RICE_K      = 4
TILE_BEATS        = 16
TILE_PIXELS       = 32
IDLE_FLUSH_CYCLES = 11840
PAIR_STRIDE       = 11520
BURST_WORDS       = 16
WORD_MASK         = (1 << 64) - 1
ADDRESS_MASK      = (1 << 32) - 1

REG_CTRL       = 0x004
REG_ERR        = 0x00C
REG_IRQ_EN     = 0x010
REG_BLACK01    = 0x014
REG_BLACK23    = 0x018
REG_MERGE      = 0x01C
REG_THRESH     = 0x020
REG_LINE_BEATS = 0x024
REG_FB_BASE    = 0x028
REG_REC_BASE   = 0x02C
REG_KNEE_X     = 0x100
REG_KNEE_YG    = 0x104

CTRL_ENABLE = 0x1
CTRL_COMMIT = 0x2

ERR_SKEW     = 0x01
ERR_NO_LONG  = 0x02
ERR_PROTOCOL = 0x04

# staged registers: address -> (field mask, reset value)
STAGED_REGISTERS = {
    REG_BLACK01:    (0x0FFF0FFF, 0x00000000),
    REG_BLACK23:    (0x0FFF0FFF, 0x00000000),
    REG_MERGE:      (0x0000FF07, 0x00001004),
    REG_THRESH:     (0x00000FFF, 0x00000C00),
    REG_LINE_BEATS: (0x000003F0, 0x000003C0),
    REG_FB_BASE:    (0xFFFFFF80, 0x00000000),
    REG_REC_BASE:   (0xFFFFFFF8, 0x00000000),
}

KNEE_X_MASK  = 0x0003FFFF
KNEE_YG_MASK = 0xFFFF0FFF


def knee_x_address(index):
    return REG_KNEE_X + 8 * index


def knee_yg_address(index):
    return REG_KNEE_YG + 8 * index


def staged_reset(knees=KNEES):
    registers = {address: reset for address, (_, reset) in STAGED_REGISTERS.items()}
    for index in range(knees):
        if index == 0:
            registers[knee_x_address(index)] = 0
            registers[knee_yg_address(index)] = 64 << 16
        else:
            registers[knee_x_address(index)] = 0x3FFFF
            registers[knee_yg_address(index)] = 4095
    return registers


def staged_mask(address, knees=KNEES):
    if address in STAGED_REGISTERS:
        return STAGED_REGISTERS[address][0]
    offset = address - REG_KNEE_X
    if 0 <= offset < 8 * knees:
        return KNEE_X_MASK if offset % 8 == 0 else KNEE_YG_MASK
    return None


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    black: tuple
    ratio: int
    slope: int
    thresh: int
    line_beats: int
    fb_base: int
    rec_base: int
    knees: tuple


def decode_config(registers, knees=KNEES):
    black01 = registers[REG_BLACK01]
    black23 = registers[REG_BLACK23]
    black = (black01 & 0xFFF, (black01 >> 16) & 0xFFF, black23 & 0xFFF, (black23 >> 16) & 0xFFF)
    merge = registers[REG_MERGE]
    table = []
    for index in range(knees):
        knee_yg = registers[knee_yg_address(index)]
        table.append((registers[knee_x_address(index)], knee_yg & 0xFFF, knee_yg >> 16))
    return Config(
        black=black,
        ratio=min(max(merge & 0x7, 2), 6),
        slope=(merge >> 8) & 0xFF,
        thresh=registers[REG_THRESH] & 0xFFF,
        line_beats=registers[REG_LINE_BEATS] & 0x3F0,
        fb_base=registers[REG_FB_BASE],
        rec_base=registers[REG_REC_BASE],
        knees=tuple(table),
    )


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def bayer_color(row, column):
    return 2 * (row % 2) + column % 2


# ------------------------------------------------------------------
# Merge lane
# ------------------------------------------------------------------

def ramp_weight(long_corrected, thresh, slope):
    if long_corrected <= thresh:
        return 0
    return min(((long_corrected - thresh) * slope) >> 4, 256)


def smooth_weights(weights):
    count = len(weights)

    def at(index):
        return weights[min(max(index, 0), count - 1)]

    smoothed = []
    for i in range(count):
        total = at(i - 2) + 4 * at(i - 1) + 6 * at(i) + 4 * at(i + 1) + at(i + 2)
        smoothed.append(rhu(total, 4))
    return smoothed


def blend(long_corrected, short_scaled, weight):
    return sat(long_corrected + rhu((short_scaled - long_corrected) * weight, 8), 18)


def merge_lane(long_samples, short_samples, black, ratio, slope, thresh):
    long_corrected = [max(value - black, 0) for value in long_samples]
    short_scaled = [max(value - black, 0) << ratio for value in short_samples]
    weights = [ramp_weight(value, thresh, slope) for value in long_corrected]
    smoothed = smooth_weights(weights)
    return [blend(lb, ss, ws) for lb, ss, ws in zip(long_corrected, short_scaled, smoothed)]


def merge_row(long_pixels, short_pixels, row, config):
    merged = [0] * len(short_pixels)
    for lane in (0, 1):
        black = config.black[bayer_color(row, lane)]
        lane_out = merge_lane(long_pixels[lane::2], short_pixels[lane::2], black,
                              config.ratio, config.slope, config.thresh)
        merged[lane::2] = lane_out
    return merged


# ------------------------------------------------------------------
# Compander
# ------------------------------------------------------------------

def compand(value, knees):
    chosen = None
    for index, (start, _, _) in enumerate(knees):
        if start <= value:
            chosen = index
    if chosen is None:
        return knees[0][1]
    start, output, gain = knees[chosen]
    return sat(output + rhu((value - start) * gain, 12), 12)


def process_row(long_pixels, short_pixels, row, config):
    return [compand(value, config.knees) for value in merge_row(long_pixels, short_pixels, row, config)]


# ------------------------------------------------------------------
# Tile encoder
# ------------------------------------------------------------------

def map_residual(difference):
    return 2 * difference if difference >= 0 else -2 * difference - 1


def unmap_residual(mapped):
    return mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)


def rice_parameter(total):
    for k in range(12):
        if (64 << k) >= total:
            return k
    return 11


def rice_code(mapped, pixel, k):
    """Return (bits, length), first stream bit in bit 0."""
    quotient = mapped >> k
    if quotient < ESCAPE_Q:
        remainder = mapped & ((1 << k) - 1)
        return ((1 << quotient) - 1) | (remainder << (quotient + 1)), quotient + 1 + k
    return ((1 << ESCAPE_Q) - 1) | (pixel << ESCAPE_Q), ESCAPE_Q + 12


def tile_columns(tile):
    """Columns of a tile in code order, each with its row (0 even, 1 odd)."""
    order = []
    for beat in range(TILE_BEATS):
        column = TILE_PIXELS * tile + 2 * beat
        order += [(0, column), (0, column + 1), (1, column), (1, column + 1)]
    return order


def predictor(row_pixels, column):
    if column % TILE_PIXELS < 2:
        return FILL
    return row_pixels[column - 2]


def split_words(bits, length):
    return [(bits >> (64 * index)) & WORD_MASK for index in range((length + 63) // 64)]


def encode_tile(rows, tile, k):
    """Return (words, sum of mapped residuals) for one tile."""
    bits = k
    length = 4
    total = 0
    for row_index, column in tile_columns(tile):
        pixel = rows[row_index][column]
        mapped = map_residual(pixel - predictor(rows[row_index], column))
        if column % TILE_PIXELS >= 2:
            total += mapped
        code, size = rice_code(mapped, pixel, k)
        bits |= code << length
        length += size
    return split_words(bits, length), total


def encode_pair(even_row, odd_row):
    """Code one row pair into its pair stream of 64-bit words."""
    tiles = len(even_row) // TILE_PIXELS
    words = []
    k = FIRST_RICE_K
    for tile in range(tiles):
        tile_words, total = encode_tile((even_row, odd_row), tile, k)
        words += tile_words
        k = rice_parameter(total)
    return words


def tile_rice_parameters(even_row, odd_row):
    tiles = len(even_row) // TILE_PIXELS
    parameters = []
    k = FIRST_RICE_K
    for tile in range(tiles):
        parameters.append(k)
        k = rice_parameter(encode_tile((even_row, odd_row), tile, k)[1])
    return parameters


# ------------------------------------------------------------------
# Pair stream decoder
# ------------------------------------------------------------------

class _BitReader:
    def __init__(self, words):
        self.bits = 0
        for index, word in enumerate(words):
            self.bits |= (word & WORD_MASK) << (64 * index)
        self.limit = 64 * len(words)
        self.position = 0

    def read(self, count):
        if self.position + count > self.limit:
            raise ValueError("pair stream ends inside a code")
        value = (self.bits >> self.position) & ((1 << count) - 1)
        self.position += count
        return value


def decode_pair(words, tiles):
    """Return (even_row, odd_row) decoded from a pair stream."""
    reader = _BitReader(words)
    rows = ([0] * (TILE_PIXELS * tiles), [0] * (TILE_PIXELS * tiles))
    for tile in range(tiles):
        reader.position = 64 * ((reader.position + 63) // 64)
        k = reader.read(4)
        if k > 11:
            raise ValueError(f"tile {tile} has Rice parameter {k}")
        for row_index, column in tile_columns(tile):
            ones = 0
            while ones < ESCAPE_Q and reader.read(1):
                ones += 1
            if ones == ESCAPE_Q:
                pixel = reader.read(12)
            else:
                mapped = (ones << k) | reader.read(k)
                pixel = predictor(rows[row_index], column) + unmap_residual(mapped)
                if not 0 <= pixel <= 4095:
                    raise ValueError(f"tile {tile} column {column} decodes to {pixel}")
            rows[row_index][column] = pixel
    return rows


# ------------------------------------------------------------------
# Length record and frame buffer layout
# ------------------------------------------------------------------

def length_record(words, pair, even_present, odd_present, dropped, tiles, frame):
    return (words
            | (pair & 0x3FF) << 16
            | int(even_present) << 32
            | int(odd_present) << 33
            | int(dropped) << 34
            | (tiles & 0x3F) << 40
            | (frame & 0xFFFF) << 48)


def decode_record(record):
    return {
        "words": record & 0xFFFF,
        "pair": (record >> 16) & 0x3FF,
        "even_present": (record >> 32) & 1,
        "odd_present": (record >> 33) & 1,
        "dropped": (record >> 34) & 1,
        "tiles": (record >> 40) & 0x3F,
        "frame": (record >> 48) & 0xFFFF,
    }


def pair_address(fb_base, pair, word=0):
    return (fb_base + PAIR_STRIDE * pair + 8 * word) & ADDRESS_MASK


def record_address(rec_base, pair):
    return (rec_base + 8 * pair) & ADDRESS_MASK


def pass_writes(words, pair, even_present, odd_present, tiles, frame, fb_base, rec_base):
    """Every (address, data) that one pass writes, bursts padded, record last."""
    padded = list(words) + [0] * (-len(words) % BURST_WORDS)
    writes = [(pair_address(fb_base, pair, index), word) for index, word in enumerate(padded)]
    record = length_record(len(words), pair, even_present, odd_present, False, tiles, frame)
    writes.append((record_address(rec_base, pair), record))
    return writes


def read_pair(memory, fb_base, rec_base, pair):
    """Return (record fields, even_row, odd_row) of a pair in a memory image."""
    record = decode_record(memory[record_address(rec_base, pair)])
    words = [memory[pair_address(fb_base, pair, index)] for index in range(record["words"])]
    even_row, odd_row = decode_pair(words, record["tiles"])
    return record, even_row, odd_row


# ------------------------------------------------------------------
# Stimulus helpers
# ------------------------------------------------------------------

def pack_beat(even_pixel, odd_pixel):
    return (even_pixel & 0xFFF) | (odd_pixel & 0xFFF) << 12


def line_tuser(row, exposure, frame_start=None):
    if frame_start is None:
        frame_start = row == 0
    return (row & 0x7FF) << 2 | int(frame_start) << 1 | exposure


def line_beats(start_cycle, row, exposure, pixels, frame_start=None):
    """Beats (cycle, tdata, tuser, tlast) of one line sent without a gap."""
    tuser = line_tuser(row, exposure, frame_start)
    count = len(pixels) // 2
    beats = []
    for index in range(count):
        tdata = pack_beat(pixels[2 * index], pixels[2 * index + 1])
        beats.append((start_cycle + index, tdata, tuser, index == count - 1))
    return beats


# ------------------------------------------------------------------
# Stream-level model
# ------------------------------------------------------------------

# Overflow (specification section 9.4) depends on when the interconnect takes
# W beats, so it is not modelled. Every pass is written whole, the dropped bit
# is always 0, and ERR.OVERFLOW and ERR.AXI are never set here.

@dataclass
class _Line:
    kind: str
    row: int
    width: int
    start: int
    beats: list = field(default_factory=list)
    long_pixels: list = None
    action: str = None
    partner: object = None
    frame: int = 0
    config: Config = None


@dataclass
class _PendingRow:
    row: int
    width: int
    pixels: list


class WhinchatModel:
    def __init__(self, knees=KNEES):
        self.knees = knees
        self.staging = staged_reset(knees)
        self.active = dict(self.staging)
        self.enable = False
        self.commit = False
        self.irq_enable = 0
        self.errors = 0
        self.frame_count = 0

        self.slot_row = [0] * 4
        self.slot_valid = [False] * 4
        self.slot_pixels = [None] * 4

        self.pending = None
        self.pass_end = 0
        self.line = None
        self.dropping = False
        self.last_beat = None

        self.writes = []
        self.memory = {}
        self.passes = []

    # register writes
    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        data &= byte_mask

        mask = staged_mask(address, self.knees)
        if mask is not None:
            value = (self.staging[address] & ~byte_mask) | data
            if address == REG_LINE_BEATS:
                value = min(max(value, 16), 960)
            self.staging[address] = value & mask
        elif address == REG_CTRL and strobe & 1:
            self.enable = bool(data & CTRL_ENABLE)
            self.commit = self.commit or bool(data & CTRL_COMMIT)
        elif address == REG_ERR:
            self.errors &= ~data
        elif address == REG_IRQ_EN and strobe & 1:
            self.irq_enable = data & 0x1F

    def config(self):
        return decode_config(self.active, self.knees)

    # pixel input
    def beat(self, cycle, tdata, tuser, tlast):
        if self.last_beat is not None and cycle <= self.last_beat:
            raise ValueError(f"beat at cycle {cycle} is not after cycle {self.last_beat}")
        self.advance(cycle)
        self.last_beat = cycle

        if self.dropping:
            self.dropping = not tlast
        elif self.line is None:
            self._start_line(cycle, tdata, tuser, tlast)
        else:
            self._take_beat(tdata, tlast)

    def send(self, beats):
        for beat in beats:
            self.beat(*beat)

    def advance(self, cycle):
        """Let time pass with no beat before cycle. A flush due at cycle starts."""
        if self.last_beat is None:
            return
        if self.line is not None and cycle > self.last_beat + 1:
            self._cut_line()
            self.dropping = True
        flush_start = self.last_beat + IDLE_FLUSH_CYCLES + 1
        if self.pending is not None and cycle >= flush_start:
            pending = self.pending
            self.pending = None
            self.pass_end = flush_start + pending.width
            self._write_single(pending.row, pending.pixels, True, self.config(), self.frame_count)

    def finish(self):
        if self.last_beat is not None:
            self.advance(self.last_beat + IDLE_FLUSH_CYCLES + 1)

    @property
    def row_pending(self):
        return self.pending is not None

    # line start
    def _start_line(self, cycle, tdata, tuser, tlast):
        exposure = tuser & 1
        frame_start = bool(tuser >> 1 & 1)
        row = tuser >> 2 & 0x7FF

        if not self.enable:
            self.dropping = not tlast
            return
        if frame_start != (row == 0):
            self._drop_line(tlast)
            return

        if exposure == 0 and frame_start:
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            if self.commit:
                self.active = dict(self.staging)
                self.commit = False

        config = self.config()
        line = _Line(kind="long", row=row, width=config.line_beats, start=cycle,
                     frame=self.frame_count, config=config)
        if exposure == 0 and row == 0:
            self.slot_valid = [False] * 4
        elif exposure == 0:
            self.slot_valid[row % 4] = False
        elif cycle < self.pass_end:
            self._drop_line(tlast)
            return
        else:
            slot = row % 4
            if self.slot_valid[slot] and self.slot_row[slot] == row:
                line.kind = "short"
                line.long_pixels = self.slot_pixels[slot]
                self._pair_row(line)
            elif self.slot_valid[slot] and self.slot_row[slot] > row:
                line.kind = "ignored"
                self.errors |= ERR_SKEW
            else:
                line.kind = "ignored"
                self.errors |= ERR_NO_LONG

        self.line = line
        self._take_beat(tdata, tlast)

    def _drop_line(self, tlast):
        self.errors |= ERR_PROTOCOL
        self.dropping = not tlast

    def _pair_row(self, line):
        row = line.row
        pending = self.pending
        if pending is None and row % 2 == 0:
            line.action = "store"
        elif pending is None:
            line.action = "pass"
            self.pass_end = line.start + line.width
        elif pending.row == row - 1 and row % 2 == 1 and pending.width == line.width:
            line.action = "pass"
            line.partner = pending
            self.pending = None
            self.pass_end = line.start + line.width
        else:
            # stale row goes out first, the new row is written behind it
            self.pending = None
            self.pass_end = line.start + pending.width
            self._write_single(pending.row, pending.pixels, True, line.config, line.frame)
            line.action = "store"

    # beats of a line
    def _take_beat(self, tdata, tlast):
        line = self.line
        index = len(line.beats)
        if tlast != (index == line.width - 1):
            self._cut_line()
            self.dropping = not tlast
            return
        line.beats.append(tdata)
        if tlast:
            self._end_line(cut=False)

    def _cut_line(self):
        self.errors |= ERR_PROTOCOL
        self._end_line(cut=True)

    def _end_line(self, cut):
        line = self.line
        self.line = None
        pixels = []
        for tdata in line.beats:
            pixels += [tdata & 0xFFF, tdata >> 12 & 0xFFF]

        if line.kind == "long":
            if not cut:
                slot = line.row % 4
                self.slot_row[slot] = line.row
                self.slot_valid[slot] = True
                self.slot_pixels[slot] = pixels
            return
        if line.kind != "short":
            return

        # a cut row is merged as if its last kept beat ended the line
        kept = len(pixels)
        processed = process_row(line.long_pixels[:kept], pixels, line.row, line.config) if kept else []
        processed += [FILL] * (2 * line.width - kept)

        if line.action == "store":
            if not cut:
                self.pending = _PendingRow(line.row, line.width, processed)
        elif line.partner is not None:
            self._write_pass(line.row >> 1, line.partner.pixels, True, processed, not cut,
                             line.config, line.frame)
        else:
            self._write_single(line.row, processed, not cut, line.config, line.frame)

    # passes
    def _write_single(self, row, pixels, present, config, frame):
        fill = [FILL] * len(pixels)
        if row % 2 == 0:
            self._write_pass(row >> 1, pixels, present, fill, False, config, frame)
        else:
            self._write_pass(row >> 1, fill, False, pixels, present, config, frame)

    def _write_pass(self, pair, even_row, even_present, odd_row, odd_present, config, frame):
        tiles = len(even_row) // TILE_PIXELS
        words = encode_pair(even_row, odd_row)
        writes = pass_writes(words, pair, even_present, odd_present, tiles, frame,
                             config.fb_base, config.rec_base)
        self.writes += writes
        for address, data in writes:
            self.memory[address] = data
        self.passes.append({
            "pair": pair,
            "even": even_row,
            "odd": odd_row,
            "even_present": even_present,
            "odd_present": odd_present,
            "words": len(words),
            "frame": frame,
        })
