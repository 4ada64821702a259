# ------------------------------------------------------------------
# clock_picture.py: PNG of the clock network
# ------------------------------------------------------------------

# usage: klayout -zz -rd lines=FILE -rd png=PNG -r flow/clock_picture.py

import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
styles = {
    "die":     (1, "#000000", 0.0),
    "sram":    (2, "#f2d64b", 0.0),
    "gated":   (3, "#9fb8e0", 0.6),
    "balance": (4, "#e07b39", 1.2),
    "trunk":   (5, "#c0161b", 4.0),
    "gate":    (6, "#1a7a1a", 0.0),
}
layers = {name: layout.layer(number, 0) for name, (number, colour, width) in styles.items()}


def point(x, y):
    return pya.Point(int(round(float(x) / layout.dbu)), int(round(float(y) / layout.dbu)))


drawn = ("gated", "balance", "trunk")
with open(lines) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "sram"):
            box = pya.Box(point(fields[1], fields[2]), point(fields[3], fields[4]))
            if kind == "die":
                top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.right, box.bottom), box.p2,
                                                          pya.Point(box.left, box.top), box.p1], int(3 / layout.dbu)))
            else:
                top.shapes(layers[kind]).insert(box)
        elif kind == "gate":
            centre = point(fields[1], fields[2])
            top.shapes(layers[kind]).insert(pya.Box(centre, centre).enlarged(int(6 / layout.dbu)))
        elif kind in drawn and len(fields) == 5:
            start, end = point(fields[1], fields[2]), point(fields[3], fields[4])
            width = int(styles[kind][2] / layout.dbu)
            top.shapes(layers[kind]).insert(pya.Path([start, pya.Point(end.x, start.y), end], width))

gds = png + ".gds"
layout.write(gds)

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, (number, colour, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png, 2400, 640)
