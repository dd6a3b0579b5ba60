# ============================================================================
# lef_antenna.py    Antenna figures of the LEF view's signal pins
# ============================================================================

import argparse
import re
import sys

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def union_area(rects):
    """Area of the union of (x0, y0, x1, y1) rectangles, in DB units squared."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


# ----------------------------------------------------------------------------
# Shapes of one port net
# ----------------------------------------------------------------------------

def level_of(layer):
    """Order of a layer in the stack: routing layer n is 2n, the cut above it 2n+1."""
    if layer.getType() == "ROUTING":
        return 2 * layer.getRoutingLevel()
    below = layer.getLowerLayer()
    return 2 * below.getRoutingLevel() + 1 if below is not None else 1


def wire_shapes(net):
    """Routed shapes of the net: (layer, rect, via number or None)."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    via_count = 0
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            kind = shape.getType()
            if kind == odb.dbShape.SEGMENT:
                shapes.append((shape.getTechLayer(), rect_of(shape.getBox()), None))
            elif kind == odb.dbShape.TECH_VIA:
                x, y = shape.getViaXY()
                for box in shape.getTechVia().getBoxes():
                    rect = rect_of(box)
                    rect = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    shapes.append((box.getTechLayer(), rect, via_count))
                via_count += 1
            else:
                sys.exit(f"lef_antenna: net {net.getName()} holds a via kind {kind} that is not read")
    return shapes + patch_shapes(net, wire)


def patch_shapes(net, wire):
    """Rectangles that the router adds for minimum area (RECT in DEF).

    The path iterator leaves them out, and the decoder's getRect does not
    reach Python, so their offsets come from the raw wire data in order.
    """
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 0x0E]
    offsets = [[wire.getData(index + step) for step in range(4)] for index in raw]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes, layer, point = [], None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if len(shapes) == len(offsets):
                sys.exit(f"lef_antenna: net {net.getName()} holds more patches than its raw data")
            dx0, dy0, dx1, dy1 = offsets[len(shapes)]
            shapes.append((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1), None))
    if len(shapes) != len(offsets):
        sys.exit(f"lef_antenna: net {net.getName()} holds {len(offsets)} patches, {len(shapes)} decoded")
    return shapes


def pin_shapes(term):
    """Shapes of an instance pin, placed."""
    return [(layer, rect_of(rect)) for layer, rect in term.getGeometries() if layer is not None]


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


# ----------------------------------------------------------------------------
# Figures of one signal pin
# ----------------------------------------------------------------------------

def pin_figures(bterm, tech_layers):
    """Metal and cut area by layer (um2), and gate and diffusion area by reach layer."""
    net = bterm.getNet()
    dbu = bterm.getBlock().getDbUnitsPerMicron()

    own = [(layer, rect, via) for layer, rect, via in wire_shapes(net)]
    port = [(box.getTechLayer(), rect_of(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pin_level = max(level_of(layer) for layer, _ in port)

    metal, cut = {}, {}
    for layer in tech_layers:
        rects = [rect for shape_layer, rect, _ in own if shape_layer == layer]
        rects += [rect for shape_layer, rect in port if shape_layer == layer]
        if rects:
            target = metal if layer.getType() == "ROUTING" else cut
            target[layer.getName()] = union_area(rects) / dbu / dbu

    # Sinks, drivers and diodes
    terms = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getMaster().isBlock():
            sys.exit(f"lef_antenna: {bterm.getName()} reaches the block pin "
                     f"{iterm.getInst().getName()}/{mterm.getName()}, whose partial areas are not read")
        terms.append((iterm, gate_area(mterm), diff_area(mterm)))

    # Reach by layer: the shapes of the net up to each routing layer, joined
    # where they touch, and every via's boxes joined to each other.
    nodes = [(level_of(layer), rect, ("via", via) if via is not None else None) for layer, rect, via in own]
    nodes += [(level_of(layer), rect, "port") for layer, rect in port]
    for index, (iterm, _, _) in enumerate(terms):
        nodes += [(level_of(layer), rect, ("term", index)) for layer, rect in pin_shapes(iterm)]

    reach = {}
    for layer in tech_layers:
        if layer.getType() != "ROUTING" or level_of(layer) < pin_level:
            continue
        top = level_of(layer)
        keep = [index for index, node in enumerate(nodes) if node[0] <= top]
        groups = Groups(len(nodes))
        for position, first in enumerate(keep):
            for second in keep[position + 1:]:
                a, b = nodes[first], nodes[second]
                same_via = a[2] is not None and a[2] == b[2] and a[2][0] == "via"
                if same_via or (a[0] == b[0] and touches(a[1], b[1])):
                    groups.join(first, second)
        port_groups = {groups.find(index) for index in keep if nodes[index][2] == "port"}
        reached = {nodes[index][2][1] for index in keep
                   if isinstance(nodes[index][2], tuple) and nodes[index][2][0] == "term"
                   and groups.find(index) in port_groups}
        reach[layer.getName()] = (sum(terms[i][1] for i in reached), sum(terms[i][2] for i in reached),
                                  len(reached))

    top_layer = [layer.getName() for layer in tech_layers if layer.getType() == "ROUTING"][-1]
    if reach[top_layer][2] != len(terms):
        sys.exit(f"lef_antenna: {bterm.getName()} reaches {reach[top_layer][2]} of its "
                 f"{len(terms)} instance pins through its routing")
    return {"metal": metal, "cut": cut, "reach": reach,
            "gate": sum(term[1] for term in terms), "diff": sum(term[2] for term in terms)}


# ----------------------------------------------------------------------------
# LEF statements
# ----------------------------------------------------------------------------

def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text else "0"


def per_reach(keyword, figures, index, total):
    """One statement for all layers when the pin layer reaches everything,
    else one for each layer from the pin layer up that reaches some."""
    reach = list(figures["reach"].items())
    if abs(reach[0][1][index] - total) < 1e-9:
        return [f"{keyword} {number(total)} ;"] if total > 0 else []
    return [f"{keyword} {number(values[index])} LAYER {name} ;"
            for name, values in reach if values[index] > 0]


def statements(figures):
    lines = [f"ANTENNAPARTIALMETALAREA {number(area)} LAYER {name} ;" for name, area in figures["metal"].items()]
    lines += [f"ANTENNAPARTIALCUTAREA {number(area)} LAYER {name} ;" for name, area in figures["cut"].items()]
    lines += per_reach("ANTENNADIFFAREA", figures, 1, figures["diff"])
    gates = per_reach("ANTENNAGATEAREA", figures, 0, figures["gate"])
    if gates:
        lines += ["ANTENNAMODEL OXIDE1 ;"] + ["  " + line for line in gates]
    return lines


def write_view(abstract, output, block, tech_layers):
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY_TYPES:
            figures[bterm.getName()] = pin_figures(bterm, tech_layers)

    text = open(abstract).read().splitlines()
    result, pin, done = [], None, set()
    for line in text:
        result.append(line)
        match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1)
            continue
        if pin in figures and re.match(r"\s*USE\s+\S+\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            result += [indent + statement for statement in statements(figures[pin])]
            done.add(pin)
            pin = None

    missing = sorted(set(figures) - done)
    if missing:
        sys.exit(f"lef_antenna: no USE line in the abstract for {len(missing)} pins, first {missing[0]}")
    with open(output, "w") as out:
        out.write("\n".join(result) + "\n")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="figures of every pin, tab separated")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech_layers = sorted((layer for layer in db.getTech().getLayers()
                          if layer.getType() in ("ROUTING", "CUT") and layer.getRoutingLevel() >= 0),
                         key=level_of)
    tech_layers = [layer for layer in tech_layers if level_of(layer) >= 2]

    figures = write_view(args.abstract, args.out, block, tech_layers)

    if args.table:
        with open(args.table, "w") as table:
            table.write("pin\tdirection\tgate_um2\tdiff_um2\tmetal_um2\tcut_um2\treach_layer\tlayers\n")
            for bterm in block.getBTerms():
                name = bterm.getName()
                if name not in figures:
                    continue
                item = figures[name]
                full = next((layer for layer, values in item["reach"].items()
                             if abs(values[0] - item["gate"]) < 1e-9 and abs(values[1] - item["diff"]) < 1e-9), "-")
                table.write(f"{name}\t{bterm.getIoType()}\t{number(item['gate'])}\t{number(item['diff'])}\t"
                            f"{number(sum(item['metal'].values()))}\t{number(sum(item['cut'].values()))}\t{full}\t"
                            + ",".join(f"{layer}={number(area)}" for layer, area in item["metal"].items()) + "\n")
    print(f"lef_antenna: {len(figures)} signal pins written to {args.out}")


main()
