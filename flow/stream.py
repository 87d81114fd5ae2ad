# Streams a level's DEF to GDS with the cells' own layout.
# Run as: klayout -zz -rd def_file=DEF -rd out=GDS -rd level=LEVEL [-rd slice_gds=GDS -rd slice_lef=LEF] -r flow/stream.py
import os
import pya

platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

# LEF VIEWS
# The technology's LEF paths count from the DEF's folder, so every LEF is given in full.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", "%s.lef" % memory) for memory in ("fakeregfile_128x64", "fakeram_256x128")]
if level == "hhd_top":
    lefs.append(globals().get("slice_lef") or os.path.join("build", "hhd_slice", "views", "hhd_slice.lef"))
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

# CELL LAYOUTS
# The memories have no layout and stay as their LEF outlines.
libraries = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]
if level == "hhd_top":
    libraries.append(slice_gds)
macro_layouts = []
for path in libraries:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)
config.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)
layout.write(out)
print("wrote %s with %d cells" % (out, layout.cells()))
