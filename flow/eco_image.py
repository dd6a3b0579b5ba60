# ============================================================================
# eco_image.py    Picture of the area that the ECO changed
# ============================================================================

import os

import pya

gds = os.environ["FLOW_GDS"]
cells = os.environ["ECO_CELLS"]
image = os.environ["FLOW_IMAGE"]
width = int(os.environ.get("FLOW_IMAGE_WIDTH", "1600"))
margin = float(os.environ.get("ECO_IMAGE_MARGIN", "40"))

# Routing layers in outline, new cells filled on a marker layer
shown = {
    (8, 0): ("Metal1", 0x5060A0),
    (10, 0): ("Metal2", 0xD05050),
    (30, 0): ("Metal3", 0x50B050),
    (50, 0): ("Metal4", 0xC0A040),
    (67, 0): ("Metal5", 0x40A0C0),
    (126, 0): ("TopMetal1", 0x909090),
}
marker = (255, 0)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker_layer = layout.layer(*marker)

boxes = []
for line in open(cells):
    name, master, x0, y0, x1, y1 = line.split()
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    boxes.append(box)
    top.shapes(marker_layer).insert(box)
if not boxes:
    raise SystemExit("eco_image: no new cells listed")

view.max_hier()
view.clear_layers()
for (layer, datatype), (name, colour) in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{marker[0]}/{marker[1]}@1"
properties.name = "new cells"
properties.fill_color = 0xFFFF00
properties.frame_color = 0xFFFF00
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# The window holds the densest cluster of new cells
centre_x = sorted(box.center().x for box in boxes)[len(boxes) // 2]
centre_y = sorted(box.center().y for box in boxes)[len(boxes) // 2]
near = [box for box in boxes if abs(box.center().x - centre_x) < 150 and abs(box.center().y - centre_y) < 150]
window = pya.DBox()
for box in near:
    window += box
window = window.enlarged(margin, margin)
view.zoom_box(window)
height = int(width * window.height() / window.width())
view.save_image(image, width, height)
print(f"Picture: {image}, {width} x {height} pixels, {len(near)} of {len(boxes)} new cells in the window")
