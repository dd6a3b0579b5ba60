# ============================================================================
# lef_antenna_check.py    LEF view antenna figures against the routed DEF
# ============================================================================

import argparse
import re
import sys

TOLERANCE = 1e-6
SUPPLY_USES = ("POWER", "GROUND")
FIGURES = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")


def fail(message):
    sys.exit(f"ANTENNA CHECK FAIL: {message}")


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return text.split()


# ----------------------------------------------------------------------------
# Technology and cell LEF
# ----------------------------------------------------------------------------

def read_tech(path):
    """Layer order, routing widths (um) and via boxes (um) of the technology LEF."""
    tokens = lef_tokens(path)
    layers, widths, vias = [], {}, {}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "LAYER" and index + 1 < len(tokens) and tokens[index + 2].upper() == "TYPE":
            name, kind = tokens[index + 1], tokens[index + 3].upper()
            end = tokens.index("END", index)
            while tokens[end + 1] != name:
                end = tokens.index("END", end + 1)
            body = tokens[index:end]
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind))
            if kind == "ROUTING":
                widths[name] = float(body[body.index("WIDTH") + 1])
            index = end + 2
            continue
        if word == "VIA" and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            boxes, layer, position = [], None, index + 2
            while position < end:
                if tokens[position].upper() == "LAYER":
                    layer = tokens[position + 1]
                    position += 3
                elif tokens[position].upper() == "RECT":
                    boxes.append((layer, tuple(float(value) for value in tokens[position + 1:position + 5])))
                    position += 6
                else:
                    position += 1
            vias[name] = boxes
            index = end + 2
            continue
        index += 1
    return layers, widths, vias


def read_cells(paths):
    """Largest gate and diffusion area (um2) of every cell pin, and block masters."""
    pins, blocks = {}, set()
    for path in paths:
        tokens = lef_tokens(path)
        macro = pin = None
        for index, word in enumerate(tokens):
            upper = word.upper()
            if upper == "MACRO":
                macro, pin = tokens[index + 1], None
            elif upper == "CLASS" and macro and pin is None and tokens[index + 1].upper() == "BLOCK":
                blocks.add(macro)
            elif upper == "PIN" and macro:
                pin = tokens[index + 1]
                pins[(macro, pin)] = [0.0, 0.0]
            elif upper in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                slot = 0 if upper == "ANTENNAGATEAREA" else 1
                pins[(macro, pin)][slot] = max(pins[(macro, pin)][slot], float(tokens[index + 1]))
            elif upper == "END" and pin and index + 1 < len(tokens) and tokens[index + 1] == pin:
                pin = None
    return pins, blocks


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_sections(path):
    sections, name, lines = {}, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("UNITS", "COMPONENTS", "PINS", "NETS") and (
                words[0] == "UNITS" or len(words) >= 3):
            if words[0] == "UNITS":
                sections["UNITS"] = int(words[3])
                continue
            name, lines = words[0], []
            continue
        if name is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = " ".join(lines).split(";")
                name = None
            else:
                lines.append(line.replace("(", " ( ").replace(")", " ) "))
    return sections


def read_def(path):
    sections = def_sections(path)
    for section in ("UNITS", "COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            fail(f"DEF {path} has no {section} section")
    scale = sections["UNITS"]

    masters = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if words and words[0] == "-":
            masters[words[1]] = words[2]

    ports = {}
    for statement in sections["PINS"]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        net = words[words.index("NET") + 1]
        boxes, placed = [], None
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [int(words[index + k]) for k in (3, 4, 7, 8)]
                boxes.append((words[index + 1], values))
            elif word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if words.count("PORT") > 1:
            fail(f"pin {name} has more than one PORT in the DEF, which is not read")
        if placed is None or placed[2] != "N":
            fail(f"pin {name} is not placed in orientation N in the DEF, which is not read")
        x, y = placed[0], placed[1]
        ports[name] = {"use": use, "net": net,
                       "boxes": [(layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y)) for layer, b in boxes]}

    nets = {}
    for statement in sections["NETS"]:
        words = statement.split()
        if words and words[0] == "-":
            nets[words[1]] = words[2:]
    return scale, masters, ports, nets


def net_shapes(words, scale, widths, vias, net):
    """Rectangles (layer, (x0, y0, x1, y1)) of one net's routing, and its terminals."""
    terms, shapes = [], []
    index = 0
    while index < len(words) and words[index] == "(":
        terms.append((words[index + 1], words[index + 2]))
        index += 4
    routing = False
    layer = previous = None
    points = []

    def segments():
        width = round(widths[layer] * scale)
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            e0 = width // 2 if e0 is None else e0
            e1 = width // 2 if e1 is None else e1
            if x0 == x1 and y0 == y1:
                continue
            if y0 == y1:
                low, high = (x0 - e0, x1 + e1) if x0 < x1 else (x1 - e1, x0 + e0)
                shapes.append((layer, (low, y0 - width // 2, high, y0 + width // 2)))
            elif x0 == x1:
                low, high = (y0 - e0, y1 + e1) if y0 < y1 else (y1 - e1, y0 + e0)
                shapes.append((layer, (x0 - width // 2, low, x0 + width // 2, high)))
            else:
                fail(f"net {net} has a diagonal segment, which is not read")

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and (
                word == "NEW" or words[index - 1] == "+"):
            if routing:
                segments()
            routing, layer, points, previous = True, words[index + 1], [], None
            index += 2
        elif word == "+":
            if routing:
                segments()
            routing = False
            index += 1
        elif not routing:
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            previous = (x, y)
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)))
            index += 7
        elif word in vias:
            segments()
            for via_layer, box in vias[word]:
                shapes.append((via_layer, tuple(previous[k % 2] + round(box[k] * scale) for k in range(4))))
            names = [via_layer for via_layer, _ in vias[word]]
            layer = names[-1] if layer == names[0] else names[0]
            points = [(previous[0], previous[1], None)]
            index += 1
        else:
            fail(f"net {net} has the routing word {word}, which is not read")
    if routing:
        segments()
    return terms, shapes


def covered_area(rects):
    """Union area on a compressed grid."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    column = {value: position for position, value in enumerate(xs)}
    row = {value: position for position, value in enumerate(ys)}
    cells = set()
    for x0, y0, x1, y1 in rects:
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                cells.add((i, j))
    return sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in cells)


# ----------------------------------------------------------------------------
# LEF view
# ----------------------------------------------------------------------------

def read_view(path):
    pins, pin, model = {}, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin, model = words[1], None
            pins[pin] = {"use": "SIGNAL", "figures": [], "order": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "ANTENNAMODEL":
            model = words[1]
            pins[pin]["order"].append("ANTENNAMODEL")
        elif words[0] in FIGURES:
            match = re.fullmatch(r"(\S+) (\S+)(?: LAYER (\S+))? ;", " ".join(words))
            if not match:
                fail(f"{path} line {number} is not read: {line.strip()}")
            keyword, value, layer = match.group(1), float(match.group(2)), match.group(3)
            if keyword == "ANTENNAGATEAREA" and model != "OXIDE1":
                fail(f"{path} line {number}: gate area of {pin} without ANTENNAMODEL OXIDE1 before it")
            pins[pin]["figures"].append((keyword, layer, value))
            pins[pin]["order"].append(keyword)
        elif words[0].startswith("ANTENNA"):
            fail(f"{path} line {number} is not read: {line.strip()}")
    return pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def check_reach(pin, keyword, entries, total, layer_order, problems):
    """A figure given once for all layers, or by layer rising to the net's total."""
    if total <= 0:
        if entries:
            problems.append(f"{pin} {keyword} given, but the net has none")
        return
    if not entries:
        problems.append(f"{pin} {keyword} missing (database {total:.6f})")
        return
    if len(entries) == 1 and entries[0][0] is None:
        if abs(entries[0][1] - total) > TOLERANCE:
            problems.append(f"{pin} {keyword} {entries[0][1]:.6f} against {total:.6f} in the database")
        return
    if any(layer is None for layer, _ in entries):
        problems.append(f"{pin} {keyword} given for all layers and by layer")
        return
    values = [value for _, value in sorted(entries, key=lambda entry: layer_order[entry[0]])]
    if any(later < earlier - TOLERANCE for earlier, later in zip(values, values[1:])):
        problems.append(f"{pin} {keyword} falls from one layer to the next")
    if abs(values[-1] - total) > TOLERANCE:
        problems.append(f"{pin} {keyword} {values[-1]:.6f} on the top layer against {total:.6f} in the database")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--table", help="recomputed figures, tab separated")
    args = parser.parse_args()

    layers, widths, vias = read_tech(args.tech_lef)
    layer_kind = dict(layers)
    layer_order = {name: position for position, (name, _) in enumerate(layers)}
    cells, blocks = read_cells(args.cell_lef)
    known = {macro for macro, _ in cells} | blocks
    scale, masters, ports, nets = read_def(args.def_file)
    view = read_view(args.lef)

    problems, rows, checked = [], [], 0
    for name, port in ports.items():
        if port["use"] in SUPPLY_USES:
            if name in view and view[name]["figures"]:
                problems.append(f"{name} is a supply pin and carries antenna figures")
            continue
        if name not in view:
            problems.append(f"{name} is not a pin of the LEF view")
            continue
        figures = view[name]["figures"]
        if not figures:
            problems.append(f"{name} carries no antenna figures")
            continue
        checked += 1

        terms, shapes = net_shapes(nets.get(port["net"], []), scale, widths, vias, port["net"])
        shapes += port["boxes"]
        by_layer = {}
        for layer, rect in shapes:
            by_layer.setdefault(layer, []).append(rect)
        areas = {layer: covered_area(rects) / scale / scale for layer, rects in by_layer.items()}

        gate = diff = 0.0
        for instance, pin in terms:
            if instance == "PIN":
                continue
            master = masters[instance]
            if master not in known:
                problems.append(f"{name} reaches {instance}, whose master {master} is in no cell LEF")
            if master in blocks:
                problems.append(f"{name} reaches the block pin {instance}/{pin}, whose areas are not checked")
            gate_area, diff_area = cells.get((master, pin), (0.0, 0.0))
            gate += gate_area
            diff += diff_area

        for keyword, kind in (("ANTENNAPARTIALMETALAREA", "ROUTING"), ("ANTENNAPARTIALCUTAREA", "CUT")):
            given = {layer: value for key, layer, value in figures if key == keyword}
            if None in given:
                problems.append(f"{name} {keyword} without a layer")
            expected = {layer: area for layer, area in areas.items() if layer_kind.get(layer) == kind}
            for layer in sorted(set(given) | set(expected), key=lambda item: layer_order.get(item, -1)):
                if layer not in given:
                    problems.append(f"{name} {keyword} {layer} missing (database {expected[layer]:.6f})")
                elif layer not in expected:
                    problems.append(f"{name} {keyword} {layer} {given[layer]:.6f}, but the net has none there")
                elif abs(given[layer] - expected[layer]) > TOLERANCE:
                    problems.append(f"{name} {keyword} {layer} {given[layer]:.6f} against "
                                    f"{expected[layer]:.6f} in the database")

        for keyword, total in (("ANTENNADIFFAREA", diff), ("ANTENNAGATEAREA", gate)):
            entries = [(layer, value) for key, layer, value in figures if key == keyword]
            check_reach(name, keyword, entries, total, layer_order, problems)

        metal = sum(area for layer, area in areas.items() if layer_kind.get(layer) == "ROUTING")
        top = max((layer for layer in areas if layer_kind.get(layer) == "ROUTING"), key=layer_order.get)
        rows.append((name, gate, diff, metal, top, areas[top]))

    for name in sorted(set(view) - set(ports)):
        problems.append(f"{name} is in the LEF view but not in the database")

    if args.table:
        with open(args.table, "w") as table:
            table.write("pin\tgate_um2\tdiff_um2\tmetal_um2\ttop_layer\ttop_layer_um2\n")
            for row in rows:
                table.write(f"{row[0]}\t{row[1]:.6f}\t{row[2]:.6f}\t{row[3]:.6f}\t{row[4]}\t{row[5]:.6f}\n")

    for problem in problems:
        print(f"ANTENNA FAIL  {problem}")
    if problems:
        signal = sum(1 for port in ports.values() if port["use"] not in SUPPLY_USES)
        fail(f"{len(problems)} findings over {signal} signal pins")
    print(f"ANTENNA CHECK PASS: {checked} signal pins, every figure within {TOLERANCE} um2 of the routed database")


main()
