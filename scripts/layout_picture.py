import sys
import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1040

# ASAP7 stream layers: M2 to M7 for signals, M8 and M9 for the supply straps
shown = {
    "M2": (20, 0x4060ff), "M3": (30, 0x40c040), "M4": (40, 0xe0a000),
    "M5": (50, 0xd040d0), "M6": (60, 0x40c0c0), "M7": (70, 0xff6040),
    "M8": (80, 0x909090), "M9": (90, 0xc0c0c0),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, (layer, color) in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name in ("M8", "M9") else 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
