# ------------------------------------------------------------------
# test_model.py: reference model checks against worked examples
# ------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_vectors
import whinchat_model as model
from whinchat_model import FILL, WhinchatModel

WIDTH   = 16
SPACING = 100
FB      = 0x10000000
REC     = 0x20000000

# ------------------------------------------------------------------
# Arithmetic and merge lane
# ------------------------------------------------------------------


def test_rhu_rounds_half_up_for_negatives():
    assert model.rhu(-3, 1) == -1
    assert model.rhu(-2, 2) == 0
    assert model.rhu(-5, 2) == -1
    assert model.rhu(-6, 2) == -1
    assert model.rhu(-7, 2) == -2
    assert model.rhu(3, 1) == 2
    assert model.rhu(6, 2) == 2


def test_blend_rounds_negative_difference_up():
    assert model.blend(128, 0, 1) == 128
    assert model.blend(384, 0, 1) == 383
    assert model.blend(1000, 0, 1) == 996


def test_blend_extremes():
    assert model.blend(4031, 129056, 0) == 4031
    assert model.blend(4031, 129056, 256) == 129056
    assert model.blend(900, 0, 256) == 0


def test_ramp_weight():
    assert model.ramp_weight(3200, 3200, 16) == 0
    assert model.ramp_weight(3201, 3200, 16) == 1
    assert model.ramp_weight(3203, 3200, 6) == 1
    assert model.ramp_weight(3456, 3200, 16) == 256
    assert model.ramp_weight(4095, 3200, 255) == 256


def test_smoother_replicates_both_line_ends():
    assert model.smooth_weights([256, 0, 0, 0, 0, 0, 0, 0]) == [176, 80, 16, 0, 0, 0, 0, 0]
    assert model.smooth_weights([0, 0, 0, 0, 0, 0, 0, 256]) == [0, 0, 0, 0, 0, 16, 80, 176]
    assert model.smooth_weights([8, 0, 0, 0, 0, 0]) == [6, 3, 1, 0, 0, 0]
    assert model.smooth_weights([0, 0, 0, 0, 0, 8]) == [0, 0, 0, 1, 3, 6]
    assert model.smooth_weights([256] * 4) == [256] * 4


def test_merge_row_black_level_by_color_and_extremes():
    registers = model.staged_reset()
    registers[model.REG_BLACK01] = 10 | 20 << 16
    registers[model.REG_BLACK23] = 30 | 40 << 16
    registers[model.REG_MERGE] = 3 | 16 << 8
    registers[model.REG_THRESH] = 3000
    config = model.decode_config(registers)

    dark_long = [100, 100, 5, 5]
    assert model.merge_row(dark_long, [4095] * 4, 0, config) == [90, 80, 0, 0]
    assert model.merge_row(dark_long, [4095] * 4, 1, config) == [70, 60, 0, 0]

    bright_long = [4095] * 4
    short = [50, 60, 70, 80]
    assert model.merge_row(bright_long, short, 1, config) == [160, 160, 320, 320]


def test_ratio_shift_is_clamped():
    registers = model.staged_reset()
    registers[model.REG_MERGE] = 0
    assert model.decode_config(registers).ratio == 2
    registers[model.REG_MERGE] = 7
    assert model.decode_config(registers).ratio == 6

# ------------------------------------------------------------------
# Compander
# ------------------------------------------------------------------


def test_compander_uses_highest_index_not_nearest_knee():
    knees = [(100, 10, 4096), (50, 20, 0), (200, 300, 2048)]
    assert model.compand(120, knees) == 20
    assert model.compand(60, knees) == 20
    assert model.compand(203, knees) == 302
    assert model.compand(40, knees) == 10


def test_compander_rounds_and_saturates():
    assert model.compand(13, [(10, 0, 2048)]) == 2
    assert model.compand(110, [(10, 4000, 65535)]) == 4095
    assert model.compand(5, [(10, 77, 4096)]) == 77


def test_compander_reset_table():
    knees = model.decode_config(model.staged_reset()).knees
    assert model.compand(31, knees) == 0
    assert model.compand(32, knees) == 1
    assert model.compand(0x3FFFE, knees) == 4095
    assert model.compand(0x3FFFF, knees) == 4095
    assert model.compand(100000, knees) == model.rhu(100000, 6)

# ------------------------------------------------------------------
# Tile encoder
# ------------------------------------------------------------------


def test_escape_boundary():
    assert model.rice_code(10, 0x5A5, 0) == (0x3FF, 11)
    assert model.rice_code(11, 0x5A5, 0) == (0x7FF | 0x5A5 << 11, 23)
    assert model.rice_code(43, 0x5A5, 2) == (0x3FF | 3 << 11, 13)
    assert model.rice_code(44, 0x5A5, 2) == (0x7FF | 0x5A5 << 11, 23)
    assert model.rice_code(10 << 11 | 0x7FF, 0, 11) == (0x3FF | 0x7FF << 11, 22)


def test_rice_parameter_boundaries():
    assert model.rice_parameter(0) == 0
    assert model.rice_parameter(64) == 0
    assert model.rice_parameter(65) == 1
    assert model.rice_parameter(128) == 1
    assert model.rice_parameter(129) == 2
    assert model.rice_parameter(65536) == 10
    assert model.rice_parameter(65537) == 11
    assert model.rice_parameter(131072) == 11
    assert model.rice_parameter(64 * 8190) == 11


def test_residual_mapping():
    assert [model.map_residual(d) for d in (0, -1, 1, -2, 2)] == [0, 1, 2, 3, 4]
    assert model.map_residual(4095) == 8190
    assert all(model.unmap_residual(model.map_residual(d)) == d for d in range(-4095, 4096))


def test_flat_tile_bits():
    flat = [FILL] * 32
    assert model.encode_pair(flat, flat) == [4, 0, 0, 0, 0, 0]

    even = [2049, FILL, 2049] + [FILL] * 29
    assert model.encode_pair(even, flat) == [0x44 | 1 << 45, 0, 0, 0, 0, 0]


def test_all_escape_tile_is_24_words():
    row = [0 if (column >> 1) % 2 == 0 else 4095 for column in range(64)]
    words = model.encode_pair(row, row)
    first_tile = model.encode_tile((row, row), 0, 4)[0]
    assert len(first_tile) == 24
    assert first_tile[0] & 0x7FFFFFF == 4 | 0x7FF << 4
    assert model.tile_rice_parameters(row, row) == [4, 11]
    assert model.decode_pair(words, 2) == (row, row)


@pytest.mark.parametrize("seed", range(6))
def test_encode_decode_round_trip(seed):
    generator = random.Random(seed)
    spread = [4, 60, 900, 4095, 4095, 0][seed]
    base = generator.randrange(4096)
    even = [model.sat(base + generator.randint(-spread, spread), 12) for _ in range(128)]
    odd = [model.sat(base + generator.randint(-spread, spread), 12) for _ in range(128)]
    words = model.encode_pair(even, odd)
    assert model.decode_pair(words, 4) == (even, odd)


def test_record_fields_and_burst_padding():
    record = model.length_record(1440, 639, True, False, True, 60, 0xBEEF)
    assert record == 1440 | 639 << 16 | 1 << 32 | 1 << 34 | 60 << 40 | 0xBEEF << 48
    assert model.decode_record(record)["odd_present"] == 0

    writes = model.pass_writes(list(range(1, 18)), 3, True, True, 2, 1, FB, REC)
    assert len(writes) == 33
    assert writes[0] == (FB + 3 * 11520, 1)
    assert writes[16] == (FB + 3 * 11520 + 128, 17)
    assert all(data == 0 for _, data in writes[17:32])
    assert writes[32][0] == REC + 24
    assert model.decode_record(writes[32][1])["words"] == 17

# ------------------------------------------------------------------
# Stream level
# ------------------------------------------------------------------


def configured(width=WIDTH):
    hdr = WhinchatModel()
    hdr.write_register(model.REG_LINE_BEATS, width)
    hdr.write_register(model.REG_THRESH, 3000)
    hdr.write_register(model.REG_MERGE, 4 | 16 << 8)
    hdr.write_register(model.REG_FB_BASE, FB)
    hdr.write_register(model.REG_REC_BASE, REC)
    hdr.write_register(model.REG_CTRL, model.CTRL_ENABLE | model.CTRL_COMMIT)
    return hdr


def scene(row):
    generator = random.Random(row)
    long_pixels = [generator.choice([generator.randrange(300), 4095]) for _ in range(2 * WIDTH)]
    short_pixels = [generator.randrange(4096) for _ in range(2 * WIDTH)]
    return long_pixels, short_pixels


def send_long(hdr, row, slot):
    hdr.send(model.line_beats(slot * SPACING, row, 0, scene(row)[0]))


def send_short(hdr, row, slot, beats=None):
    stimulus = model.line_beats(slot * SPACING, row, 1, scene(row)[1])
    hdr.send(stimulus if beats is None else beats(stimulus))


def expected_row(hdr, row):
    long_pixels, short_pixels = scene(row)
    return model.process_row(long_pixels, short_pixels, row, hdr.config())


def stored_pair(hdr, pair):
    return model.read_pair(hdr.memory, FB, REC, pair)


def test_commit_loads_at_frame_start():
    hdr = configured()
    assert hdr.config().line_beats == 960
    send_long(hdr, 0, 0)
    assert hdr.config().line_beats == WIDTH
    assert hdr.frame_count == 1
    assert not hdr.commit


def test_pending_none_even_row_is_stored():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_short(hdr, 0, 1)
    assert hdr.writes == []
    assert hdr.row_pending and hdr.pending.row == 0


def test_pending_none_odd_row_passes_with_fill():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_long(hdr, 1, 1)
    send_short(hdr, 1, 2)
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert even == [FILL] * 2 * WIDTH
    assert odd == expected_row(hdr, 1)
    assert record["tiles"] == 1 and record["frame"] == 1 and record["pair"] == 0
    assert not hdr.row_pending


def test_pending_even_row_pairs_with_next_odd_row():
    hdr = configured()
    for slot, row in enumerate((0, 1)):
        send_long(hdr, row, slot)
    send_short(hdr, 0, 2)
    send_short(hdr, 1, 3)
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (1, 1)
    assert (even, odd) == (expected_row(hdr, 0), expected_row(hdr, 1))
    assert hdr.writes[-1] == (REC, model.length_record(record["words"], 0, 1, 1, 0, 1, 1))
    assert not hdr.row_pending


def test_stale_row_flushed_while_next_is_stored():
    hdr = configured()
    for slot, row in enumerate((0, 1, 2, 3, 4, 5)):
        send_long(hdr, row, slot)
    send_short(hdr, 4, 6)
    send_short(hdr, 3, 7)
    record, even, odd = stored_pair(hdr, 2)
    assert (record["even_present"], record["odd_present"]) == (1, 0)
    assert even == expected_row(hdr, 4) and odd == [FILL] * 2 * WIDTH
    assert hdr.pending.row == 3

    send_short(hdr, 5, 8)
    assert [model.decode_record(data)["pair"] for address, data in hdr.writes if address >= REC] == [2, 1]
    record, even, odd = stored_pair(hdr, 1)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert odd == expected_row(hdr, 3)
    assert hdr.pending.row == 5

    hdr.finish()
    assert len(hdr.passes) == 3
    record, even, odd = stored_pair(hdr, 2)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert odd == expected_row(hdr, 5)


def test_idle_flush_after_11840_cycles():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_short(hdr, 0, 1)
    last = SPACING + WIDTH - 1

    hdr.send(model.line_beats(last + 11840, 1, 0, scene(1)[0]))
    assert hdr.row_pending and hdr.writes == []

    last = last + 11840 + WIDTH - 1
    hdr.advance(last + 11840)
    assert hdr.row_pending
    hdr.advance(last + 11841)
    assert not hdr.row_pending
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (1, 0)
    assert even == expected_row(hdr, 0)


def test_short_line_during_flush_pass_is_dropped():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_short(hdr, 0, 1)
    hdr.send(model.line_beats(11000, 1, 0, scene(1)[0]))
    flush = 11000 + WIDTH - 1 + 11841

    hdr.send(model.line_beats(flush + WIDTH - 1, 1, 1, scene(1)[1]))
    assert hdr.errors == model.ERR_PROTOCOL
    assert len(hdr.passes) == 1
    record, even, _ = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (1, 0)
    assert even == expected_row(hdr, 0)

    hdr.send(model.line_beats(flush + 2 * WIDTH, 1, 1, scene(1)[1]))
    assert len(hdr.passes) == 2
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert odd == expected_row(hdr, 1)


def test_cut_live_row_keeps_beats_before_error():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_long(hdr, 1, 1)
    send_short(hdr, 0, 2)

    def early_tlast(beats):
        cycle, tdata, tuser, _ = beats[9]
        return beats[:9] + [(cycle, tdata, tuser, True)]

    send_short(hdr, 1, 3, early_tlast)
    assert hdr.errors == model.ERR_PROTOCOL
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (1, 0)
    long_pixels, short_pixels = scene(1)
    kept = model.process_row(long_pixels[:18], short_pixels[:18], 1, hdr.config())
    assert odd == kept + [FILL] * (2 * WIDTH - 18)
    assert even == expected_row(hdr, 0)


def test_cut_stored_row_is_not_kept():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_long(hdr, 1, 1)

    def early_tlast(beats):
        cycle, tdata, tuser, _ = beats[5]
        return beats[:5] + [(cycle, tdata, tuser, True)]

    send_short(hdr, 0, 2, early_tlast)
    assert not hdr.row_pending
    send_short(hdr, 1, 3)
    assert hdr.errors == model.ERR_PROTOCOL
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert even == [FILL] * 2 * WIDTH


def test_gap_drops_through_next_tlast():
    hdr = configured()
    send_long(hdr, 0, 0)
    send_long(hdr, 1, 1)
    send_short(hdr, 0, 2, lambda beats: beats[:5])
    send_short(hdr, 1, 3)
    assert hdr.errors == model.ERR_PROTOCOL
    assert hdr.writes == [] and not hdr.row_pending

    send_short(hdr, 1, 4)
    record, _, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert odd == expected_row(hdr, 1)


def test_skew_four_drops_short_line():
    hdr = configured()
    for row in range(5):
        send_long(hdr, row, row)
    send_short(hdr, 0, 5)
    assert hdr.errors == model.ERR_SKEW
    assert hdr.writes == [] and not hdr.row_pending

    send_short(hdr, 1, 6)
    record, even, odd = stored_pair(hdr, 0)
    assert (record["even_present"], record["odd_present"]) == (0, 1)
    assert odd == expected_row(hdr, 1)

    send_short(hdr, 6, 7)
    assert hdr.errors == model.ERR_SKEW | model.ERR_NO_LONG
    assert len(hdr.passes) == 1

# ------------------------------------------------------------------
# Bench vectors
# ------------------------------------------------------------------


def test_vectors_match_generator(tmp_path):
    hdr = make_vectors.write_vectors(tmp_path)
    for name in ("vec_regs.hex", "vec_lines.hex", "vec_expect.hex"):
        committed = ROOT / "tests" / "cases" / name
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} is stale"

    assert hdr.errors == 0
    records = [model.decode_record(hdr.memory[model.record_address(make_vectors.REC_BASE, pair)])
               for pair in range(4)]
    assert [(record["even_present"], record["odd_present"]) for record in records] == [(1, 1)] * 3 + [(1, 0)]
    assert all(record["frame"] == 1 and record["tiles"] == 30 for record in records)
    for pair, stored in enumerate(hdr.passes):
        _, even, odd = model.read_pair(hdr.memory, make_vectors.FB_BASE, make_vectors.REC_BASE, pair)
        assert (even, odd) == (stored["even"], stored["odd"])

    escape_pass = hdr.passes[make_vectors.ESCAPE_PAIR]
    parameters = model.tile_rice_parameters(escape_pass["even"], escape_pass["odd"])
    tile = make_vectors.ESCAPE_TILE
    rows = (escape_pass["even"], escape_pass["odd"])
    escapes = 0
    for row_index, column in model.tile_columns(tile):
        mapped = model.map_residual(rows[row_index][column] - model.predictor(rows[row_index], column))
        escapes += mapped >> parameters[tile] >= model.ESCAPE_Q
    assert escapes == 64
    assert len(model.encode_tile(rows, tile, parameters[tile])[0]) == 24


def test_line_beats_write_is_limited():
    block = model.WhinchatModel()
    for written, stored in ((976, 960), (0xFFFFFFFF, 960), (960, 960), (480, 480), (15, 16), (0, 16)):
        block.write_register(model.REG_LINE_BEATS, written)
        assert block.staging[model.REG_LINE_BEATS] == stored
