# Layout picture, rendering
# Reads the shapes that scripts/layout_picture.tcl wrote and draws a PNG with KLayout.

import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# colour per unit; cells without a unit name are drawn grey
colours = {
    "die": 0x000000, "keepout": 0xff0000, "macro": 0x3050a0, "pin": 0xffa000,
    "u_pe_array": 0x2ca02c, "u_packer": 0xd62728, "u_grad_unpack": 0x9467bd, "u_grad_out": 0x8c564b,
    "u_operand_steer": 0x17becf, "g_slot": 0x1f77b4, "u_sequencer": 0xe377c2, "skid": 0xbcbd22, "-": 0xb0b0b0,
    "eco": 0xff00ff, "spare": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dit_tile")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Sort shapes into layers by unit
with open(shapes_path) as file:
    for line in file:
        kind, unit, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if kind == "cell":
            name = "g_slot" if unit.startswith("g_slot") else ("skid" if unit.endswith("_skid") else unit)
            name = "eco" if unit.startswith("eco") else name
            name = name if name in colours else "-"
        else:
            name = kind
        shape = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layer(name)).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
        else:
            top.shapes(layer(name)).insert(shape)

# Draw
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, number in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colours.get(name, 0x808080)
    properties.frame_color = colours.get(name, 0x808080)
    properties.dither_pattern = 0 if name in ("macro", "keepout", "pin") else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height_px = int(width_px * layout.top_cell().dbbox().height() / max(layout.top_cell().dbbox().width(), 1e-9))
view.save_image(png_path, width_px, height_px)
print(f"layout_picture: {png_path} written ({width_px} x {height_px} px)")
