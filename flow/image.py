# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by kind, drawn in this order
KINDS = [
    ("die", 0x808080),
    ("blockage", 0x404040),
    ("logic", 0x3070c0),
    ("buffer", 0x40b0b0),
    ("tap", 0x606060),
    ("flop", 0xd09030),
    ("gate", 0xe03030),
    ("macro", 0x30a040),
    ("pin", 0xffffff),
    ("marked", 0xff30ff),
]

# Read the boxes into one layer a kind
layout = db.Layout()
top = layout.create_cell("lisboa_acq")
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(KINDS)}
with open(sys.argv[1]) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / int(values[0])
        else:
            top.shapes(layers[kind]).insert(db.Box(*map(int, values)))

# Render the view with filled cells and outlined die and macros
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, colour) in enumerate(KINDS):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name in ("die", "blockage", "macro") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1000, 780)
print(f"image: {sys.argv[2]}")
