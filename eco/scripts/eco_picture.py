# ---------------------------------------------------------------------------
# eco_picture.py    Layout PNG with the ECO and spare cells marked
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("width", type=int, nargs="?", default=1600)
parser.add_argument("height", type=int, nargs="?", default=1000)
parser.add_argument("wires", nargs="?", default="cells", choices=("cells", "routed"))
parser.add_argument("--eco", action="append", metavar="GLOB",
                    help="ECO logic instance names, matched without the DEF escapes")
parser.add_argument("--spare", action="append", metavar="GLOB")
parser.add_argument("--released", metavar="FILE",
                    help="1.0 cell list written by the ECO sessions. Any other "
                         "cell but spares and fill counts as ECO logic.")
parser.add_argument("--title", default="rpe 1.1")
parser.add_argument("--eco-label", default="ECO logic")
parser.add_argument("--eco-colour", type=lambda text: int(text, 16), default=0xffff00)
parser.add_argument("--eco-on-top", action="store_true", help="draw ECO marks over spare marks")
args = parser.parse_args()
eco_globs = args.eco or ["eco_*", "u_evaluator.over_records*",
                         "u_evaluator.over_count*", "u_regs.over_seen*"]
spare_globs = args.spare or ["spare_*"]

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
macros = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28")

# ---------------------------------------------------------------------------
# Cells, macros and die outline
# ---------------------------------------------------------------------------

# The reader keeps each instance's DEF name, unescaped, as property 1
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = False
lefdef.produce_routing = args.wires == "routed"
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = 1
lefdef.lef_files = ([lef_dir + "asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [lef_dir + name + ".lef" for name in macros])

view = lay.LayoutView()
view.load_layout(args.definition, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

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

# ---------------------------------------------------------------------------
# ECO and spare instances
# ---------------------------------------------------------------------------

# Repair buffers keep the tool's usual names, so only the released cell list
# tells them apart from the 1.0 ones. It holds odb names as Tcl list
# elements, braced and with escaped brackets.
released = None
if args.released:
    released = set()
    with open(args.released) as listing:
        for line in listing:
            if line.strip():
                released.add(re.sub(r"\\(.)", r"\1", line.split()[0].strip("{}")))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


eco_boxes = []
spare_boxes = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    if matches(name, spare_globs):
        spare_boxes.append(inst.bbox())
    elif matches(name, eco_globs):
        eco_boxes.append(inst.bbox())
    elif released is not None and name not in released and not name.startswith("FILLER_"):
        eco_boxes.append(inst.bbox())

# A cell is under one pixel high in the small picture, so every mark is
# widened to six pixels about its centre. The pixel size is taken from the
# die alone and is slightly small against the fitted view.
die = top.bbox()
pixel = max(die.width() / args.width, die.height() / args.height)
least = int(6 * pixel)


def mark(box):
    grow_x = max(0, (least - box.width()) // 2)
    grow_y = max(0, (least - box.height()) // 2)
    return box.enlarged(grow_x, grow_y)


# ---------------------------------------------------------------------------
# Legend above the die
# ---------------------------------------------------------------------------

legend_y = die.top + int(12 * pixel)
legend_size = int(12 * pixel)
legend = [("ECO_LOGIC", "%s, %d cells" % (args.eco_label, len(eco_boxes)), eco_boxes),
          ("SPARE", "spare, %d cells" % len(spare_boxes), spare_boxes)]
colours = {"ECO_LOGIC": args.eco_colour, "SPARE": 0x00ff00, "TITLE": 0xffffff}
if args.eco_on_top:
    colours = {"SPARE": 0x00ff00, "ECO_LOGIC": args.eco_colour, "TITLE": 0xffffff}

column = die.left
for name, label, boxes in legend:
    shapes = top.shapes(layout.layer(db.LayerInfo(name)))
    for box in boxes:
        shapes.insert(mark(box))
    shapes.insert(db.Box(column, legend_y, column + legend_size, legend_y + legend_size))
    shapes.insert(db.Text(label, db.Trans(column + int(18 * pixel), legend_y), legend_size, 2))
    column += int(240 * pixel)

title = db.Text(args.title, db.Trans(die.right, legend_y), legend_size, 2)
title.halign = db.HAlign.HAlignRight
top.shapes(layout.layer(db.LayerInfo("TITLE"))).insert(title)

# Layers added last in the list are drawn over the cells
for name, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layout.find_layer(db.LayerInfo(name))
    node.source_cellview = 0
    node.dither_pattern = 0
    node.frame_color = colour
    node.fill_color = colour
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Font 2 is a scalable sans face, so the legend keeps its size against the die
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")
view.zoom_fit()
view.save_image(args.picture, args.width, args.height)
