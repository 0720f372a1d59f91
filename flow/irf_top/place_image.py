import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1], sys.argv[2]

styles = {
    "die": (0x000000, 0),
    "partition": (0xc0c0c0, 0),
    "region_north": (0x1f77b4, 0),
    "region_west": (0x2ca02c, 0),
    "region_east": (0xd62728, 0),
    "region_spine": (0x9467bd, 0),
    "cell_north": (0x1f77b4, 1),
    "cell_west": (0x2ca02c, 1),
    "cell_east": (0xd62728, 1),
    "cell_spine": (0x9467bd, 1),
    "cell_other": (0xff7f0e, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("irf_top")
layers = {}
for number, name in enumerate(styles):
    layers[name] = layout.layer(number + 1, 0, name)

with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        x0, y0, x1, y1 = (int(value) for value in box)
        if kind not in layers:
            raise SystemExit(f"place_image: unknown shape kind {kind}")
        box = db.Box(x0, y0, x1, y1)
        if kind.startswith("cell_"):
            # a cell is far below a pixel at this scale
            box = box.enlarged(300, 300)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.clear_layers()
for name, (color, filled) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(name) + 1}/0@1"
    node.name = name
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = 800
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
