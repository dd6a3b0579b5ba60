#!/usr/bin/env python3
# ============================================================================
# eco_splice.py    Held nets' patches, and the routed nets spliced into DEF
# ============================================================================
#
#   eco_splice.py rects  --def PATCHED.def --out RECTS.tsv
#       The patches (RECT) of every routed net, as net, layer and box in
#       database units, for flow/eco_route.tcl to hold with the net.
#   eco_splice.py splice --def PATCHED.def --routed ROUTED.def [--released NETS] --out OUT.def
#       PATCHED.def with the nets that it leaves without wires taken from
#       ROUTED.def (pins and wires), and the cells that ROUTED.def adds
#       (antenna diodes), and the nets listed in --released likewise.
#       Fails unless every such net is routed there, no other net changes,
#       and every other cell is where it was.

import argparse
import re
import sys


def fail(message):
    print(f"eco_splice: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """Header lines, and for COMPONENTS and NETS {name: entry text} in order."""
    lines = open(path).read().split("\n")
    parts = {"COMPONENTS": {}, "NETS": {}}
    layout = []
    index = 0
    while index < len(lines):
        line = lines[index]
        head = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", line)
        if not head:
            layout.append(line)
            index += 1
            continue
        kind, count = head.group(1), int(head.group(2))
        layout.append((kind,))
        index += 1
        entry, name = [], None
        while not lines[index].startswith("END " + kind):
            line = lines[index]
            if line.lstrip().startswith("- "):
                if entry:
                    fail(f"{path}: {kind} entry {name} does not end with ;")
                name = line.split()[1]
            entry.append(line)
            if line.rstrip().endswith(";"):
                if name in parts[kind]:
                    fail(f"{path}: {kind} entry {name} twice")
                parts[kind][name] = "\n".join(entry)
                entry, name = [], None
            index += 1
        if entry:
            fail(f"{path}: {kind} ends inside an entry")
        if len(parts[kind]) != count:
            fail(f"{path}: {kind} says {count} entries but has {len(parts[kind])}")
        layout.append(lines[index])
        index += 1
    for kind in parts:
        if (kind,) not in layout:
            fail(f"{path}: no {kind} section")
    return layout, parts


def routed(entry):
    return "+ ROUTED" in entry


def pins(entry):
    head = entry.split("+ ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def patches(name, entry):
    """Boxes of the RECT patches of one net's wiring."""
    text = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    text = re.split(r"\s\+\s(?!ROUTED)", text)[0]
    tokens = re.findall(r"\(|\)|[^\s()]+", text.replace(";", " "))
    found, layer, point, after_via = [], None, None, False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW":
            layer, point, after_via = tokens[position + 1], None, False
            position += 2
            continue
        if position == 0:
            layer = token
            position += 1
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name}: point {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            after_via = False
            position = close + 1
            continue
        if token == "RECT":
            if point is None or after_via or tokens[position + 1] != "(":
                fail(f"net {name}: RECT without a point on its layer")
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[position + 2:position + 6])
            if tokens[position + 6] != ")":
                fail(f"net {name}: bad RECT")
            found.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            position += 7
            continue
        if token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHIELD", "+"):
            fail(f"net {name}: {token} is not handled")
        after_via = True  # a via name
        position += 1
    return found


def rects(args):
    _, parts = sections(args.def_file)
    count = 0
    with open(args.out, "w") as out:
        for name, entry in parts["NETS"].items():
            if not routed(entry):
                continue
            for layer, x1, y1, x2, y2 in patches(name, entry):
                out.write(f"{name}\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}\n")
                count += 1
    print(f"eco_splice: {count} patches")


def splice(args):
    layout, patched = sections(args.def_file)
    _, done = sections(args.routed)
    # Nets without wires in the patched DEF are the ones routed, with the
    # held nets that flow/eco_route.tcl released
    released = set()
    if args.released:
        released = {line.strip() for line in open(args.released) if line.strip()}
    unknown = sorted(name for name in released if name not in patched["NETS"])
    if unknown:
        fail(f"released net {unknown[0]} is not in {args.def_file}")
    wanted = [name for name, entry in patched["NETS"].items()
              if (not routed(entry) and len(pins(entry)) > 1) or name in released]
    missing = [name for name in wanted if name not in done["NETS"] or not routed(done["NETS"][name])]
    if missing:
        fail(f"{len(missing)} nets not routed, first {missing[0]}")
    extra = sorted(set(done["NETS"]) - set(wanted))
    # The held nets stand there without wires (their shapes are special
    # wires), on the pins that they had.
    unrouted = [name for name in extra if routed(done["NETS"][name])]
    if unrouted:
        fail(f"{len(unrouted)} nets routed that the patch kept, first {unrouted[0]}")
    changed = [name for name in extra
               if name not in patched["NETS"] or pins(done["NETS"][name]) != pins(patched["NETS"][name])]
    if changed:
        fail(f"{len(changed)} kept nets with other pins, first {changed[0]}")
    # Cells: the same, in the same places, and new ones added
    added = [name for name in done["COMPONENTS"] if name not in patched["COMPONENTS"]]
    lost = [name for name in patched["COMPONENTS"] if name not in done["COMPONENTS"]]
    if lost:
        fail(f"{len(lost)} cells lost, first {lost[0]}")
    moved = [name for name, entry in patched["COMPONENTS"].items() if done["COMPONENTS"][name] != entry]
    if moved:
        fail(f"{len(moved)} cells changed, first {moved[0]}")
    for name in added:
        if not re.search(r"\ssg13g2_antennanp\s", done["COMPONENTS"][name]):
            fail(f"added cell {name} is not an antenna diode")
    # Added diodes' nets must be among the routed ones
    fresh = set(added)
    for net, entry in done["NETS"].items():
        if net not in wanted and any(cell in fresh for cell, _ in pins(entry)):
            fail(f"a diode is on net {net}, which was held")
    merged = dict(patched["COMPONENTS"])
    for name in added:
        merged[name] = done["COMPONENTS"][name]
    nets = dict(patched["NETS"])
    for name in wanted:
        nets[name] = done["NETS"][name]
    text = []
    for item in layout:
        if isinstance(item, tuple):
            table = merged if item[0] == "COMPONENTS" else nets
            text.append(f"{item[0]} {len(table)} ;")
            text.extend(table.values())
        else:
            text.append(item)
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"eco_splice: {len(wanted)} nets routed, {len(released)} of them released, {len(added)} diodes added")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["rects", "splice"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--released")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "rects":
        rects(args)
    else:
        if not args.routed:
            fail("splice needs --routed")
        splice(args)


if __name__ == "__main__":
    main()
