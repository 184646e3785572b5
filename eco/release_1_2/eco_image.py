import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# BOXES
# The new cells are drawn grown by 0.5 um, so that single cells show at this scale, and the
# die as its edge.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "new"), 1)}
counts = {"die": 0, "macro": 0, "new": 0}
for line in open(boxes_file):
    kind, *corners = line.split()
    box = db.Box(*(int(value) for value in corners))
    if kind == "new":
        box = box.enlarged(500, 500)
    if kind == "die":
        top.shapes(layers[kind]).insert(db.Region(box) - db.Region(box.enlarged(-400, -400)))
    else:
        top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
if counts["die"] != 1 or counts["new"] == 0:
    sys.exit(f"eco_image: {counts['die']} die boxes and {counts['new']} new cells in {boxes_file}")

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x808080, "macro": 0x4060c0, "new": 0xe03020}
for kind, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 480, 620)
print(f"{counts['new']} new cells and {counts['macro']} macros drawn in {image_file}")
