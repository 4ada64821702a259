# ------------------------------------------------------------------
# layout_picture.py: PNG of the final GDS
# ------------------------------------------------------------------

# usage: klayout -zz -rd gds=GDS -rd layers=LYP -rd png=PNG -r flow/layout_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png, 2400, 620)
