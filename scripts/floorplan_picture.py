import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 420

# DRAWING ORDER AND COLOURS
# Cells are drawn thin, so the macros, the lanes and the band read first,
# and the straps of two supply layers go on top, dithered.
kinds = ["die", "cell", "macro", "block", "strap_M8", "strap_M9", "pin"]
colors = {"die": 0xf4f4f4, "cell": 0x60b060, "macro": 0x3060c0, "block": 0xa050c0,
          "strap_M8": 0xe8a0a0, "strap_M9": 0xf0c890, "pin": 0x202020}
dither = {"die": 0, "cell": 0, "macro": 0, "block": 0, "strap_M8": 1, "strap_M9": 1, "pin": 0}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, name in enumerate(kinds)}
for line in open(boxes_file):
    fields = line.split()
    if fields[0] not in layers:
        raise SystemExit(f"unknown box kind {fields[0]} in {boxes_file}")
    box = db.Box(*map(int, fields[1:5]))
    if fields[0] == "pin":
        box = box.enlarged(600)
    top.shapes(layers[fields[0]]).insert(box)

layout_file = picture + ".gds"
layout.write(layout_file)
view = lay.LayoutView()
view.load_layout(layout_file, True)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = kinds[int(node.source.split("/")[0])]
    node.fill_color = colors[name]
    node.frame_color = colors[name] if name != "die" else 0x808080
    node.frame_enabled = name != "cell"
    node.dither_pattern = dither[name]
    node.transparent = name.startswith("strap")
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
