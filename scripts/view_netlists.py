#!/usr/bin/env python3
# ============================================================================
# view_netlists.py    Wrapper and abutted-pair netlists around the macro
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


def pair(ports):
    """Two abutted instances. The east chain outputs of u_west drive the
    west chain inputs of u_east. Clocks, resets and scan controls are
    shared, every other port is the instance's own."""
    shared = {"clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode"}
    by_name = {name: (direction, width) for name, direction, width in ports}
    top, wires, connections = [], [], {"u_west": [], "u_east": []}
    for name, direction, width in ports:
        if name in shared:
            top.append((name, direction, width))
            for instance in connections:
                connections[instance].append((name, name))
        elif name.startswith("east_"):
            partner = "west_" + name[len("east_"):]
            if partner not in by_name:
                raise SystemExit(f"view_netlists: {name} has no west partner")
            link = "link_" + name[len("east_"):]
            wires.append(f"  wire {width + ' ' if width else ''}{link};")
            connections["u_west"].append((name, link))
            connections["u_east"].append((partner, link))
            top.append((name, direction, width))
            connections["u_east"].append((name, name))
        elif name.startswith("west_"):
            top.append((name, direction, width))
            connections["u_west"].append((name, name))
        else:
            for instance in connections:
                top.append((f"{instance}_{name}", direction, width))
                connections[instance].append((name, f"{instance}_{name}"))
    lines = ["module dabchick_pair ("]
    lines.append(",\n".join(f"  {name}" for name, direction, width in top))
    lines.append(");")
    lines += [declaration(direction, width, name) for name, direction, width in top]
    lines += wires
    for instance, pins in connections.items():
        lines.append(f"  dabchick_enc {instance} (")
        lines.append(",\n".join(f"    .{pin}({net})" for pin, net in pins))
        lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the wrapper and pair netlists of the macro.")
    parser.add_argument("--netlist", required=True, help="the macro's final netlist")
    parser.add_argument("--one", required=True)
    parser.add_argument("--pair", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist)
    if len(ports) < 10:
        print(f"view_netlists: only {len(ports)} ports read from {arguments.netlist}", file=sys.stderr)
        return 1
    open(arguments.one, "w").write(one(ports))
    open(arguments.pair, "w").write(pair(ports))
    print(f"view_netlists: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
