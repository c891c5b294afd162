# ---------------------------------------------------------------------------
# picture.py    PNG of a placed or routed DEF, drawn by KLayout
# ---------------------------------------------------------------------------
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 5 and sys.argv[5] == "routed"
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
macros = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28")

# Cells, macros and the die outline, and the signal wires of a routed design
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = False
lefdef.produce_routing = routed
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_cell_outlines = True
lefdef.lef_files = ([lef_dir + "asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [lef_dir + name + ".lef" for name in macros])

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Outlines only, each layer in its own colour
palette = [0xff5050, 0x50ff50, 0x5090ff, 0xffff50, 0xff50ff, 0x50ffff, 0xffa050]
index = 0
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    props.dither_pattern = 1
    props.frame_color = palette[index % len(palette)]
    props.fill_color = props.frame_color
    props.width = 1
    props.visible = not props.source.startswith("M7.BLK") and ".LABEL" not in props.source
    view.set_layer_properties(item, props)
    index += 1
    item.next()

view.zoom_fit()
view.save_image(picture, int(sys.argv[3]) if len(sys.argv) > 3 else 1600,
                int(sys.argv[4]) if len(sys.argv) > 4 else 1000)
