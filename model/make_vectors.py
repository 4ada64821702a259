#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_vectors.py: register, line and memory vectors for the bench
# ------------------------------------------------------------------

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import whinchat_model as model

# ------------------------------------------------------------------
# Case
# ------------------------------------------------------------------

LINE_BEATS   = 480
LINE_SPACING = 1480
ROWS         = 8
SKEW         = 1
ROW_OMITTED  = 7
ESCAPE_PAIR  = 1
ESCAPE_TILE  = 6
SEED         = 7

BLACK       = (64, 66, 62, 65)
RATIO_SHIFT = 5
SLOPE       = 6
THRESH      = 3200
FB_BASE     = 0x1F400080
REC_BASE    = 0x1F6000F8

KNEE_STARTS = (32, 224, 992, 4064, 12256, 24544, 49120, 81888)
KNEE_END    = 131040
CURVE_TOP   = 96000

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def knee_table():
    def curve(value):
        return 8 + 4087 * math.log2(1 + (value - 32) / 64) / math.log2(1 + (CURVE_TOP - 32) / 64)

    knees = []
    ends = KNEE_STARTS[1:] + (KNEE_END,)
    for start, end in zip(KNEE_STARTS, ends):
        gain = round((curve(end) - curve(start)) * 4096 / (end - start))
        assert gain < 1 << 16
        knees.append((start, round(curve(start)), gain))
    return knees


def register_writes():
    writes = [
        (model.REG_BLACK01, BLACK[0] | BLACK[1] << 16),
        (model.REG_BLACK23, BLACK[2] | BLACK[3] << 16),
        (model.REG_MERGE, RATIO_SHIFT | SLOPE << 8),
        (model.REG_THRESH, THRESH),
        (model.REG_LINE_BEATS, LINE_BEATS),
        (model.REG_FB_BASE, FB_BASE),
        (model.REG_REC_BASE, REC_BASE),
    ]
    for index, (start, output, gain) in enumerate(knee_table()):
        writes.append((model.knee_x_address(index), start))
        writes.append((model.knee_yg_address(index), output | gain << 16))
    writes.append((model.REG_CTRL, model.CTRL_ENABLE | model.CTRL_COMMIT))
    return writes


# ------------------------------------------------------------------
# Scene
# ------------------------------------------------------------------

def radiance(row, column):
    """Scene in long-exposure units, before black level and clipping."""
    if column < 4 or column >= 2 * LINE_BEATS - 4:
        return 90000.0
    if column < 160:
        return 30.0 + 20.0 * math.sin(column / 9.0 + row)
    if column < 192:
        return 2600.0 + 40.0 * math.sin(column / 7.0 + row)
    if column < 224:
        if row >> 1 == ESCAPE_PAIR:
            return 100000.0 if (column >> 1) % 2 == 0 else 0.0
        return 8.0
    if column < 416:
        return 400.0 + 28.0 * (column - 224) + 30.0 * row
    if column < 704:
        return 20000.0 + 45000.0 * (1.0 + math.sin((column - 416) / 60.0 + row / 3.0))
    if column < 738:
        return 1500.0
    if column < 800:
        return 60000.0
    return 300.0 + 150.0 * math.sin(column / 5.0)


def exposures(row, generator):
    long_pixels = []
    short_pixels = []
    scale = 1 << RATIO_SHIFT
    for column in range(2 * LINE_BEATS):
        light = radiance(row, column)
        black = BLACK[model.bayer_color(row, column)]
        long_noise = generator.gauss(0.0, 1.5 + math.sqrt(light) / 12.0)
        short_noise = generator.gauss(0.0, 1.0 + math.sqrt(light / scale) / 12.0)
        long_pixels.append(model.sat(round(light + black + long_noise), 12))
        short_pixels.append(model.sat(round(light / scale + black + short_noise), 12))
    return long_pixels, short_pixels


def arrival_order():
    order = []
    for slot in range(ROWS + SKEW):
        if slot < ROWS:
            order.append((slot, 0))
        short_row = slot - SKEW
        if 0 <= short_row < ROWS and short_row != ROW_OMITTED:
            order.append((short_row, 1))
    return order


def build_case():
    generator = random.Random(SEED)
    scene = [exposures(row, generator) for row in range(ROWS)]

    lines = []
    for index, (row, exposure) in enumerate(arrival_order()):
        pixels = scene[row][exposure]
        lines.append(model.line_beats(index * LINE_SPACING, row, exposure, pixels))

    hdr = model.WhinchatModel(model.KNEES)
    writes = register_writes()
    for address, data in writes:
        hdr.write_register(address, data)
    for beats in lines:
        hdr.send(beats)
    hdr.finish()
    return writes, lines, hdr


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def write_hex(path, digits, entries):
    text = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(text) + "\n")


def write_vectors(folder):
    writes, lines, hdr = build_case()
    folder.mkdir(parents=True, exist_ok=True)

    write_hex(folder / "vec_regs.hex", 11, [address << 32 | data for address, data in writes])

    entries = []
    for beats in lines:
        entries.append(1 << 36 | beats[0][2])
        entries += [tdata | int(tlast) << 24 for _, tdata, _, tlast in beats]
    text = [f"{len(lines):010x}"] + [f"{entry:010x}" for entry in entries]
    (folder / "vec_lines.hex").write_text("\n".join(text) + "\n")

    write_hex(folder / "vec_expect.hex", 24, [address << 64 | data for address, data in hdr.writes])
    return hdr


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_FOLDER
    hdr = write_vectors(folder)

    for record in hdr.passes:
        parameters = model.tile_rice_parameters(record["even"], record["odd"])
        print(f"pair {record['pair']}  words {record['words']:4d}  "
              f"present {int(record['even_present'])}{int(record['odd_present'])}  "
              f"k {' '.join(str(k) for k in parameters)}")
    print(f"errors 0x{hdr.errors:02x}  writes {len(hdr.writes)}  folder {folder}")


if __name__ == "__main__":
    main()
