# ============================================================================
# metal_fill.py    Metal fill shapes into the final GDS
# ============================================================================

import os
import sys

import pya

gds = os.environ["FILL_GDS"]
unfilled = os.environ.get("FILL_SOURCE", gds)
shapes = os.environ["FILL_SHAPES"]
layer_map = os.environ["FILL_MAP"]


def fail(message):
    print(f"FILL FAIL: {message}")
    sys.exit(1)


# Fill layers of the platform's stream map
fill_layers = {}
with open(layer_map) as source:
    for line in source:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL":
            fill_layers[fields[0]] = (int(fields[2]), int(fields[3]))
if not fill_layers:
    fail(f"{layer_map} maps no FILL layer")

layout = pya.Layout()
layout.read(unfilled)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{unfilled} has {len(tops)} top cells")
top = tops[0]

# The shapes go flat into the top cell, so that the GDS holds no cell that
# the database lacks.
dbu_per_um = None
counts = {}
with open(shapes) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields[:2] == ["#", "units"]:
            dbu_per_um = int(fields[2])
            continue
        if len(fields) != 5 or fields[0] not in fill_layers or dbu_per_um is None:
            fail(f"{shapes}:{number} cannot be read: {line.strip()}")
        scale = 1.0 / (dbu_per_um * layout.dbu)
        box = pya.Box(*(round(int(value) * scale) for value in fields[1:]))
        index = layout.layer(*fill_layers[fields[0]])
        top.shapes(index).insert(box)
        counts[fields[0]] = counts.get(fields[0], 0) + 1
if not counts:
    fail(f"{shapes} holds no shape")

for name, count in sorted(counts.items()):
    print(f"FILL: {name} {count} shapes on {fill_layers[name][0]}/{fill_layers[name][1]}")

partial = gds + ".part"
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(partial, options)
os.replace(partial, gds)
print(f"FILL: {sum(counts.values())} shapes added to {gds}")
