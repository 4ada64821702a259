# ------------------------------------------------------------------
# antenna_long_wire.py: bad and good inputs for scripts/antenna_strict.sh
# ------------------------------------------------------------------
# Generated layouts, drawn here on the kit's layer numbers:
#   bare   one gate (0.2 um2) whose poly climbs by a via stack to a
#          Metal4 wire of 80 um2 (ratio 400 on Metal4), with no diode
#   low    the same with an n-diffusion diode of 1.8 um2 joined on
#          Metal1 beside the gate, which protects every layer
#   high   the same diode joined only through Metal5 at the wire's far
#          end, which protects Metal5 but not Metal4 below it
# Run: klayout -b -r tests/cases/antenna_long_wire.py -rd out=DIR

import os
import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0))


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Cont to the top metal named, pads of 0.4 um around 0.19 um cuts."""
    layers = [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5]
    for layer in layers[:layers.index(top) + 1]:
        if layer in (VIA1, VIA2, VIA3, VIA4):
            box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        else:
            box(cell, layout, layer, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def draw(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # the gate: poly 0.2 um wide across 1 um of active
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 3.0)
    box(top, layout, CONT, 0.92, 2.52, 1.08, 2.68)
    stack(top, layout, 1.0, 2.6, METAL4)
    # 200 um of Metal4, 0.4 um wide: 80 um2 over 0.2 um2 of gate
    box(top, layout, METAL4, 0.8, 2.4, 200.8, 2.8)
    if diode == "low":
        box(top, layout, ACTIV, 3.0, 2.0, 4.5, 3.2)
        box(top, layout, CONT, 3.67, 2.52, 3.83, 2.68)
        box(top, layout, METAL1, 1.0, 2.4, 3.95, 2.8)
    elif diode == "high":
        box(top, layout, ACTIV, 210.0, 2.0, 211.5, 3.2)
        box(top, layout, CONT, 210.67, 2.52, 210.83, 2.68)
        stack(top, layout, 210.75, 2.6, METAL5)
        stack(top, layout, 200.6, 2.6, METAL5)
        box(top, layout, METAL5, 200.4, 2.4, 210.95, 2.8)
    layout.write(path)


out = globals().get("out") or os.environ.get("out")
if not out:
    raise SystemExit("antenna_long_wire.py: give -rd out=DIR")
os.makedirs(out, exist_ok=True)
for variant in ("bare", "low", "high"):
    draw(os.path.join(out, f"antenna_{variant}.gds"), variant)
