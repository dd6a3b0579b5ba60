# ============================================================================
# save_image.py    Picture of the placed block by unit
# ============================================================================

import os

import pya

# Only registers keep their unit in a flat netlist, so the units show by
# their registers on a dim field of unnamed logic. Slices are in warm
# colours, shared units in cool ones and SRAM pin registers in red.
colours = {
    "u_slice_y": 0xE8A33D,
    "u_slice_co": 0xC8D94A,
    "u_slice_cg": 0xD97BC8,
    "u_pix_chain": 0x4AC8D9,
    "u_code_chain": 0x4A7BD9,
    "u_tile_in": 0x59D98F,
    "u_code_fifo": 0x9F8FE8,
    "u_words": 0x6FB0FF,
    "u_seq": 0x3DE8E0,
    "u_mbist": 0xB0B0B0,
    "u_cfg": 0x8FE86F,
    "u_cfg_sync": 0x5FC05F,
    "top": 0x383838,
}
other_colour = 0x808080
register_colour = 0xFF2020
macro_colour = 0x1C2A40

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(os.environ["FLOW_BOXES"]) as stream:
    for line in stream:
        kind, unit, *coordinates = line.split()
        box = pya.Box(*map(int, coordinates))
        if kind == "die":
            outline = [box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1]
            top.shapes(layer("die")).insert(pya.Path(outline, 2000))
        elif kind == "macro":
            top.shapes(layer("macro")).insert(box)
        elif kind == "pinreg":
            top.shapes(layer("pinreg")).insert(box)
        else:
            top.shapes(layer(unit if unit in colours else "other")).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)

# Units first, so that macros and registers are drawn on top of them
order = [name for name in layers if name not in ("die", "macro", "pinreg")]
order += [name for name in ("macro", "pinreg", "die") if name in layers]
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.name = name
    if name == "die":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = 0xFFFFFF
        properties.dither_pattern = 0
    else:
        colour = {"macro": macro_colour, "pinreg": register_colour}.get(
            name, colours.get(name, other_colour))
        properties.fill_color = colour
        properties.frame_color = 0x8090A8 if name == "macro" else colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 1600, 1000)
