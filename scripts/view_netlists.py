#!/usr/bin/env python3
# ============================================================================
# view_netlists.py    Wrapper and abutted-pair netlists around the macro, and
#                     the parasitics of the pair's own nets
# ============================================================================

import argparse
import re
import sys


def read_ports(path):
    """Direction and width of each port of the macro's final netlist."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+dabchick_enc\b.*?\);(.*?)\n\s*(wire|assign|sg13g2|RM_)", text, re.S)
    if not header:
        raise SystemExit(f"view_netlists: no dabchick_enc module header in {path}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(1), re.M):
        ports.append((name, direction, width.strip()))
    return ports


def declaration(direction, width, name):
    return f"  {direction} {width + ' ' if width else ''}{name};"


def one(ports):
    """The macro alone, with every port on a top-level port of its own name."""
    lines = ["module dabchick_one ("]
    lines.append(",\n".join(f"  {name}" for name, direction, width in ports))
    lines.append(");")
    lines += [declaration(direction, width, name) for name, direction, width in ports]
    lines.append("  dabchick_enc u_enc (")
    lines.append(",\n".join(f"    .{name}({name})" for name, direction, width in ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def pair_nets(ports):
    """Connections of two abutted instances. The east chain outputs of
    u_west drive the west chain inputs of u_east. The configuration clock,
    resets and scan controls are shared, every other port is the
    instance's own. Each instance has its own clk port, so that the two
    can be given a skew. Returns the pair's ports and, for each net of the
    pair, the instance pins on it."""
    shared = {"cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode"}
    by_name = {name: (direction, width) for name, direction, width in ports}
    top, links, nets = [], [], {}
    for name, direction, width in ports:
        if name in shared:
            top.append((name, direction, width))
            nets[name] = [("u_west", name), ("u_east", name)]
        elif name.startswith("east_"):
            partner = "west_" + name[len("east_"):]
            if partner not in by_name:
                raise SystemExit(f"view_netlists: {name} has no west partner")
            link = "link_" + name[len("east_"):]
            links.append((link, width))
            nets[link] = [("u_west", name), ("u_east", partner)]
            top.append((name, direction, width))
            nets[name] = [("u_east", name)]
        elif name.startswith("west_"):
            top.append((name, direction, width))
            nets[name] = [("u_west", name)]
        else:
            for instance in ("u_west", "u_east"):
                top.append((f"{instance}_{name}", direction, width))
                nets[f"{instance}_{name}"] = [(instance, name)]
    return top, links, nets


def pair(ports):
    """The pair's netlist (see pair_nets)."""
    top, links, nets = pair_nets(ports)
    connections = {"u_west": [], "u_east": []}
    for net, pins in nets.items():
        for instance, pin in pins:
            connections[instance].append((pin, net))
    lines = ["module dabchick_pair ("]
    lines.append(",\n".join(f"  {name}" for name, direction, width in top))
    lines.append(");")
    lines += [declaration(direction, width, name) for name, direction, width in top]
    lines += [f"  wire {width + ' ' if width else ''}{link};" for link, width in links]
    for instance, pins in connections.items():
        lines.append(f"  dabchick_enc {instance} (")
        lines.append(",\n".join(f"    .{pin}({net})" for pin, net in sorted(pins)))
        lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Parasitics of the pair's own nets
# ----------------------------------------------------------------------------

# read_spef -path puts each instance's parasitics on its own nets, but a
# net that crosses an instance's edge is timed as the pair's net, which
# that SPEF does not name. Without the file below, the links between the
# instances and the wires from every port carry no wire at all. Each net
# of the pair gets the port nets of the instances on it, joined at their
# ports: a pair port's node, or for a link one node where the abutted pins
# meet. Coupling capacitance goes to ground, as read_spef does by default.

SPEF_UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
PIECE_OFFSET = 1000000


def bus_bits(name, width):
    """Bit names of a port, or the name itself when it has no width."""
    match = re.match(r"\[(\d+):(\d+)\]", width)
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_port_nets(path):
    """Header units, and for each port of the macro its net's pins, ground
    capacitances and resistors, with node names resolved."""
    names, units, port_nets = {}, {}, {}
    section, net = None, None
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if not line:
                continue
            word = line.split()[0]
            if word in SPEF_UNITS:
                units[word] = line
                continue
            if word == "*NAME_MAP":
                section = "names"
                continue
            if word == "*PORTS":
                section = "ports"
                continue
            if word == "*D_NET":
                section, net = "net", {"index": line.split()[1], "port": None, "pins": [], "caps": [],
                                       "res": [], "lines": []}
                continue
            if section == "names" and word.startswith("*") and word[1:].isdigit():
                names[word] = line.split(None, 1)[1]
                continue
            if section == "net":
                if word == "*END":
                    if net["port"] is not None:
                        port_nets[net["port"]] = net
                    section, net = None, None
                elif word in ("*CONN", "*CAP", "*RES"):
                    net["part"] = word
                elif word == "*P":
                    net["port"] = line.split()[1]
                elif word == "*I":
                    fields = line.split()
                    net["pins"].append((fields[1], fields[2]))
                elif net.get("part") == "*CAP":
                    net["caps"].append(line.split()[1:])
                elif net.get("part") == "*RES":
                    net["res"].append(line.split()[1:])
    missing = [unit for unit in SPEF_UNITS if unit not in units]
    if missing:
        raise SystemExit(f"view_netlists: no {' '.join(missing)} in {path}")
    return names, units, port_nets


def pair_spef(ports, path, out):
    names, units, port_nets = read_port_nets(path)
    top, links, nets = pair_nets(ports)
    directions = {}
    for name, direction, width in top:
        for bit in bus_bits(name, width):
            directions[bit] = "I" if direction == "input" else "O"
    widths = {name: width for name, direction, width in ports}

    def resolve(node, instance):
        """Name of an instance's pin or net node in the pair."""
        head, _, tail = node.partition(":")
        head = names.get(head, head)
        return f"{instance}/{head}:{tail}"

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "dabchick_pair"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "view_netlists.py"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []"]
    lines += [units[unit] for unit in SPEF_UNITS]
    written = 0
    for base, pins in sorted(nets.items()):
        first_port = pins[0][1]
        for bit_index, bit in enumerate(bus_bits(base, widths[first_port])):
            net_name = bit
            pieces = []
            for instance, port in pins:
                port_bit = bus_bits(port, widths[port])[bit_index]
                if port_bit not in port_nets:
                    continue
                pieces.append((instance, port_bit, port_nets[port_bit]))
            if not pieces:
                continue
            # The pair's port node, or the node where the two pieces meet.
            junction = net_name if net_name in directions else f"{net_name}:1"
            conn, caps, res = [], {}, []
            for number, (instance, port_bit, piece) in enumerate(pieces, 1):
                own = piece["index"]
                own_pins = {pin for pin, direction in piece["pins"]}

                def node(name):
                    if name == port_bit:
                        return junction
                    head, _, tail = name.partition(":")
                    if head == own and tail.isdigit():
                        return f"{net_name}:{number * PIECE_OFFSET + int(tail)}"
                    if name in own_pins:
                        return resolve(name, instance)
                    return None

                for pin, direction in piece["pins"]:
                    conn.append(f"*I {resolve(pin, instance)} {direction}")
                for fields in piece["caps"]:
                    if len(fields) == 2:
                        named, value = node(fields[0]), float(fields[1])
                    else:
                        named, value = node(fields[0]) or node(fields[1]), float(fields[2])
                    if named is None:
                        raise SystemExit(f"view_netlists: capacitance {' '.join(fields)} is on no node of "
                                         f"{port_bit}")
                    caps[named] = caps.get(named, 0.0) + value
                for fields in piece["res"]:
                    ends = [node(fields[0]), node(fields[1])]
                    if None in ends:
                        raise SystemExit(f"view_netlists: resistor {' '.join(fields)} leaves {port_bit}")
                    res.append((ends[0], ends[1], fields[2]))
            lines.append("")
            lines.append(f"*D_NET {net_name} {sum(caps.values()):g}")
            lines.append("*CONN")
            if net_name in directions:
                lines.append(f"*P {net_name} {directions[net_name]}")
            lines += conn
            lines.append("*CAP")
            lines += [f"{number} {name} {value:g}" for number, (name, value) in enumerate(caps.items(), 1)]
            lines.append("*RES")
            lines += [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(res, 1)]
            lines.append("*END")
            written += 1
    open(out, "w").write("\n".join(lines) + "\n")
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the wrapper and pair netlists of the macro, "
                                                 "and the parasitics of the pair's own nets.")
    parser.add_argument("--netlist", required=True, help="the macro's final netlist")
    parser.add_argument("--one")
    parser.add_argument("--pair")
    parser.add_argument("--spef", help="the macro's SPEF at one corner")
    parser.add_argument("--pair-spef", help="parasitics of the pair's nets, from --spef")
    arguments = parser.parse_args()
    if bool(arguments.spef) != bool(arguments.pair_spef):
        parser.error("--spef and --pair-spef go together")

    ports = read_ports(arguments.netlist)
    if len(ports) < 10:
        print(f"view_netlists: only {len(ports)} ports read from {arguments.netlist}", file=sys.stderr)
        return 1
    if arguments.one:
        open(arguments.one, "w").write(one(ports))
    if arguments.pair:
        open(arguments.pair, "w").write(pair(ports))
    print(f"view_netlists: {len(ports)} ports")
    if arguments.spef:
        written = pair_spef(ports, arguments.spef, arguments.pair_spef)
        print(f"view_netlists: {written} nets of the pair in {arguments.pair_spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
