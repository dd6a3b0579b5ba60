# ============================================================================
# save_routed_image.py    Picture of the routed block from its GDS
# ============================================================================

import os

import pya

gds = os.environ["FLOW_GDS"]
image = os.environ["FLOW_IMAGE"]
width = int(os.environ.get("FLOW_IMAGE_WIDTH", "1600"))

# Routing layers in outline, so that the layers below stay visible
shown = {
    (8, 0): ("Metal1", 0x5060A0),
    (10, 0): ("Metal2", 0xD05050),
    (30, 0): ("Metal3", 0x50B050),
    (50, 0): ("Metal4", 0xC0A040),
    (67, 0): ("Metal5", 0x40A0C0),
    (126, 0): ("TopMetal1", 0x909090),
}

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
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

view.zoom_fit()
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"Picture: {image}, {width} x {height} pixels")
