# Usage: klayout -zz -rd gds=FILE -rd out=PNG -rd width=PIXELS -r flow/picture_gds.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
pixels = int(width)
view.save_image(out, pixels, max(1, int(pixels * box.height() / box.width())))
