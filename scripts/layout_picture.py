"""Draw a placed or routed DEF as a PNG: standard cells, memories, hardened blocks and top power straps."""
import argparse
import glob
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MEMORIES = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block's abstract")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--straps", action="store_true", help="draw the M9 power straps too")
parser.add_argument("--clock-gates", action="store_true", help="draw clock-gate cells in a colour of their own")
arguments = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = ([f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
                                   + sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                                   + [f"{PLATFORM}/lef/{name}.lef" for name in MEMORIES] + arguments.lef)
options.lefdef_config.read_lef_with_def = False
# Macro outlines come from their LEF sizes, since their views draw no outline
sizes = {}
for path in options.lefdef_config.lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# ONE LAYER A KIND
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = {"die": (0, 0x404040), "cell": (1, 0x7aa6d8), "filler": (2, 0xdde6ef), "memory": (3, 0xd08a2c),
         "block": (4, 0x6fae6f), "strap": (5, 0xb03030), "gate": (6, 0xd01070)}
layers = {kind: picture.layer(number, 0) for kind, (number, _) in kinds.items()}

cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = db.Box(0, 0, int(width / source.dbu), int(height / source.dbu)).transformed(instance.trans)
    if name in MEMORIES:
        kind = "memory"
    elif name.startswith("hpt_"):
        kind = "block"
    elif name.startswith(("FILLER", "TAPCELL", "DECAP")):
        kind = "filler"
    elif arguments.clock_gates and name.startswith("ICG"):
        kind = "gate"
    else:
        kind = "cell"
    cell.shapes(layers[kind]).insert(box)

strap_layer = source.find_layer(28, 0)
if arguments.straps and strap_layer is not None:
    for shape in top.shapes(strap_layer).each():
        cell.shapes(layers["strap"]).insert(shape.bbox())

# DRAWING
die = top.bbox()
height = max(1, int(arguments.width * die.height() / die.width()))
view = lay.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
styles = {number: (kind, color) for kind, (number, color) in kinds.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    kind, color = styles[int(properties.source_layer)]
    properties.fill_color = 0xffffff if kind == "die" else color
    properties.frame_color = 0x000000 if kind == "die" else color
    properties.dither_pattern = 0
    properties.transparent = kind == "strap"
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_box(db.DBox(die.left * picture.dbu, die.bottom * picture.dbu, die.right * picture.dbu, die.top * picture.dbu))
view.save_image(arguments.png, arguments.width, height)
