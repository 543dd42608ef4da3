# ============================================================================
# image.py : small picture of the placed layout
# ============================================================================
#
# Run with the KLayout Python module: $PYTHON_EXE flow/image.py DEF PNG

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
lef_dir = f"{platform}/lef"

technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeram_256x64.lef",
    f"{lef_dir}/fakeram7_64x256.lef",
]
options.lefdef_config.macro_resolution_mode = 1

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Picture: macros, standard cells and signal pins as plain boxes
# ----------------------------------------------------------------------------

picture = kdb.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("witten_rpa")
outline = picture.layer(1, 0)
macros = picture.layer(2, 0)
cells = picture.layer(3, 0)
pins = picture.layer(4, 0)

canvas.shapes(outline).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        continue
    canvas.shapes(macros if name.startswith("fakeram") else cells).insert(inst.bbox())
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 251 and info.layer in (40, 50, 60):
        for shape in top.shapes(layer_index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(int(0.6 / layout.dbu)))

# The reader maps no layer to the M7 blockages, so the reserved track groups are taken from the
# DEF's text and scaled from its units to the picture's.
groups = picture.layer(5, 0)
with open(def_file) as text:
    content = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
scale = 1.0 / units / layout.dbu
blockage = re.compile(r"- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
for match in blockage.finditer(content):
    canvas.shapes(groups).insert(kdb.Box(*(round(int(value) * scale) for value in match.groups())))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()

colors = {1: (0xffffff, 0x404040, 1), 2: (0xe8b060, 0x905010, 0), 3: (0x7090c0, 0x7090c0, 0),
          4: (0xc02020, 0xc02020, 0), 5: (0x30a050, 0x30a050, 5)}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    fill, frame, dither = colors[props.source_layer]
    props.fill_color, props.frame_color, props.dither_pattern = fill, frame, dither
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 600, 600)
print(f"wrote {png_file}")
