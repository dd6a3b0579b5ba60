#!/usr/bin/env python3
# ============================================================================
# model_tables.py    Timing model tables from flat extracted timing
# ============================================================================

import argparse
import csv
import math
import re
import sys

# Index points
# Every transition index holds zero, the measured transitions of the pin
# (sg13g2_buf_4 driving it, and at a west pin the neighbour's east output)
# and its largest transition; every load index 1, 10 and 50 fF and the
# points of write_timing_model's own index, up to 1.2 pF. A table is read
# between its points by linear interpolation, and setup, hold and delays
# bend most between the driver's transition and a few tenths of a
# nanosecond, so every transition gap wider than a ratio of 1.25 is filled
# with points evenly spaced on a log scale, from 0.1 ns up, and every load
# gap wider than 1.7. With a single point halfway to the largest
# transition, the slow corner's setup and hold were up to 53 ps off flat
# timing between the index points; with gaps of 1.45 one input's still
# missed 5 ps. Timed with the sign-off derates, gaps of 1.35 left setup at
# a 1.2 ns input transition 6.4 ps off at slow (mbist_en). The error of
# linear reading grows with the square of the gap's logarithm, so 1.25
# takes it to about 3.5 ps. Points closer than half a picosecond or a tenth of a
# femtofarad merge.
LOADS_PF = ("0.0010", "0.0100", "0.0500")
TRANSITION_GAP = 1.25
LOAD_GAP = 1.7
FIRST_NS = 0.1
MERGE_NS = 0.0005
MERGE_PF = 0.0001
CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"cell_rise": "delay_max_rise", "cell_fall": "delay_max_fall",
          "rise_transition": "slew_rise", "fall_transition": "slew_fall"}
TEMPLATES = """\
lu_table_template(constraint_template) {
  variable_1 : related_pin_transition;
  variable_2 : constrained_pin_transition;
  index_1("0.0000, 1.0000");
  index_2("0.0000, 1.0000");
}
lu_table_template(delay_template) {
  variable_1 : input_net_transition;
  variable_2 : total_output_net_capacitance;
  index_1("0.0000, 1.0000");
  index_2("0.0010, 0.0100");
}"""


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def kind(self):
        return self.head.split("(")[0].strip()

    def name(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"{name}\s*:\s*\"?([^\";]*)\"?\s*;", item)
                if match:
                    return match.group(1).strip()
        return None

    def index(self, number):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf'index_{number}\("([^"]*)"\);', item)
                if match:
                    return [value.strip() for value in match.group(1).split(",")]
        return None

    def write(self, lines, depth):
        pad = "  " * depth
        lines.append(pad + self.head + " {")
        for item in self.items:
            if isinstance(item, Group):
                item.write(lines, depth + 1)
            else:
                for line in item.split("\n"):
                    lines.append("  " * (depth + 1) + line)
        lines.append(pad + "}")


def read_liberty(path):
    root = Group("root")
    stack = [root]
    continued = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if continued is not None:
            continued += "\n" + line
            if not line.endswith("\\"):
                stack[-1].items.append(continued)
                continued = None
            continue
        if not line:
            continue
        if line.endswith("{"):
            group = Group(line[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif line.endswith("\\"):
            continued = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1 or len(root.groups("library")) != 1:
        raise Failure(f"{path}: not a single complete library")
    return root.groups("library")[0]


def write_liberty(library, path):
    lines = []
    library.write(lines, 0)
    open(path, "w").write("\n".join(lines) + "\n")


def macro_cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise Failure(f"model has {len(cells)} cells, one was expected")
    return cells[0]


def pins_of(cell):
    """Every pin of the cell, bus members included."""
    pins = []
    for group in cell.groups():
        if group.kind() == "pin":
            pins.append(group)
        elif group.kind() == "bus":
            pins.extend(group.groups("pin"))
    return pins


def table(head, index_1, index_2, rows):
    values = ", \\\n       ".join('"' + ", ".join(row) + '"' for row in rows)
    group = Group(head)
    group.items = [f'index_1("{", ".join(index_1)}");', f'index_2("{", ".join(index_2)}");',
                   f"values({values});"]
    return group


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def read_tsv(path, columns):
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise Failure(f"{path} lacks the columns {', '.join(columns)}")
        rows = list(reader)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_points(path):
    return {row["port"]: row["points"].split(",") for row in read_tsv(path, ("port", "kind", "points"))}


def write_points(path, points, kinds):
    with open(path, "w") as out:
        out.write("port\tkind\tpoints\n")
        for port in sorted(points):
            out.write(f"{port}\t{kinds[port]}\t{','.join(points[port])}\n")


def filled(fixed, first, gap):
    """The fixed points, first when the lowest point above zero lies well
    above it, and points evenly spaced on a log scale in every gap wider
    than the ratio gap above zero."""
    values = sorted(set(fixed))
    above = [value for value in values if value > 0.0]
    if above and above[0] > first * gap:
        values = sorted(values + [first])
    result = [values[0]]
    for low, high in zip(values, values[1:]):
        if low > 0.0 and high / low > gap:
            steps = math.ceil(math.log(high / low) / math.log(gap))
            result += [low * (high / low) ** (step / steps) for step in range(1, steps)]
        result.append(high)
    return result


def merged(values, merge, keep):
    """Values with those closer than merge to the one before left out, but
    never keep."""
    result = []
    for value in sorted(values):
        if result and value - result[-1] < merge:
            if value == keep:
                result[-1] = value
            continue
        result.append(value)
    return result


def transition_points(measured, largest):
    """Zero, the measured transitions and the largest, gaps filled."""
    highest = max(measured)
    if largest <= highest:
        raise Failure(f"largest transition {largest} is not above the measured ones {measured}")
    values = merged([0.0, *measured, largest], MERGE_NS, largest)
    return [f"{value:.4f}" for value in merged(filled(values, FIRST_NS, TRANSITION_GAP), MERGE_NS, largest)]


def load_points(model_loads):
    """1, 10 and 50 fF and write_timing_model's loads, gaps filled."""
    values = merged({float(value) for value in LOADS_PF} | set(model_loads), MERGE_PF, None)
    return [f"{value:.4f}" for value in merged(filled(values, float(LOADS_PF[0]), LOAD_GAP), MERGE_PF, None)]


def pin_kind(pin):
    direction = pin.attribute("direction")
    if direction not in ("input", "output"):
        raise Failure(f"pin {pin.name()} has direction {direction}")
    return direction


def index_command(arguments):
    cell = macro_cell(read_liberty(arguments.base))
    columns = ("port", "driven_rise", "driven_fall", "neighbour_rise", "neighbour_fall", "largest")
    measured = {row["port"]: row for row in read_tsv(arguments.points, columns)}
    points, kinds = {}, {}
    for pin in pins_of(cell):
        port = pin.name()
        if pin_kind(pin) == "input":
            # Supplies, constants and unloaded inputs have no arcs and keep
            # the point at zero alone.
            if not pin.groups("timing") or measured.get(port, {}).get("largest") == "-":
                points[port] = ["0.0000"]
            elif port not in measured:
                raise Failure(f"no driver or limit transition for input {port}")
            else:
                row = measured[port]
                driven = [float(row[column]) for column in columns[1:5] if row[column] != "-"]
                points[port] = transition_points(driven, float(row["largest"]))
            kinds[port] = "transition"
        else:
            # External loads. The tables are indexed by the whole load on the
            # pin, the pin's own capacitance (its port wire) included, and
            # reach as far as write_timing_model's do.
            model_loads = set()
            for timing in pin.groups("timing"):
                for group in timing.groups():
                    if group.kind() in DELAYS and group.index(1):
                        model_loads.update(float(value) for value in group.index(1))
            points[port] = load_points(model_loads)
            kinds[port] = "load"
    missing = set(measured) - set(points)
    if missing:
        raise Failure(f"inputs missing from the model: {', '.join(sorted(missing))}")
    write_points(arguments.out, points, kinds)
    print(f"model_tables: index points of {len(points)} pins")


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def late_cell_derate(path):
    """The late cell-delay derate of the block constraints. The model's
    delay arcs lump the macro's cells and nets, so both must carry the same
    derates for one factor on the arc to give the flat figure."""
    derates = {}
    for line in open(path):
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        side = next((word for word in words if word in ("-early", "-late")), None)
        kind = next((word for word in words if word in ("-cell_delay", "-net_delay")), None)
        values = [word for word in words[1:] if not word.startswith("-")]
        if side is None or kind is None or len(values) != 1 or len(words) != 4:
            raise Failure(f"{path}: unparsed derate line: {line.strip()}")
        derates[(side, kind)] = float(values[0])
    for side in ("-early", "-late"):
        if (side, "-cell_delay") not in derates or derates[(side, "-cell_delay")] != derates.get((side, "-net_delay")):
            raise Failure(f"{path}: the {side[1:]} cell and net derates are not one figure")
    return derates[("-late", "-cell_delay")]


def read_figures(path):
    figures = {}
    for row in read_tsv(path, ("port", "figure", "clock", "clock_ns", "point", "value")):
        figures[(row["port"], row["figure"], row["clock"], row["clock_ns"], row["point"])] = row["value"]
    return figures


def fill_command(arguments):
    library = read_liberty(arguments.base)
    cell = macro_cell(library)
    points = read_points(arguments.points)
    figures = read_figures(arguments.figures)
    missing = []

    # Flat figures timed with the sign-off derates fill the check tables as
    # they are. The delay tables hold the delays before the derate, which
    # the chip applies to the model's delay arcs as to any cell, so the late
    # derate comes off the late figures. Transitions take no derate.
    late = late_cell_derate(arguments.derates) if arguments.derates else 1.0

    # The flat figures come from two lines of the table: every clock point
    # with the pin at its first point, and every pin point with the clock
    # at its first point. The clock's transition only moves the clock
    # tree's first stage, so its effect adds to that of the pin's
    # transition or load, and an entry off the lines is the sum of the two
    # lines' changes from the corner. On the full grids of the main build of
    # 9a759b2 the sum and the entry timed flat differed by 0.1 ps at most
    # (scripts/port_timing.tcl, PORT_SWEEP grid).
    def figure(key):
        if key not in figures:
            missing.append(" ".join(key))
            return 0.0
        return float(figures[key])

    def rows(port, figure_name, clock, related, scale=1.0):
        first_clock, first = points[related][0], points[port][0]
        corner = figure((port, figure_name, clock, first_clock, first))
        result = []
        for clock_point in points[related]:
            along_clock = figure((port, figure_name, clock, clock_point, first)) - corner
            row = []
            for point in points[port]:
                value = figure((port, figure_name, clock, first_clock, point)) + along_clock
                row.append(f"{value / scale:.4f}")
            result.append(row)
        return result

    filled = 0
    for pin in pins_of(cell):
        port = pin.name()
        if port not in points and not pin.groups("timing"):
            continue
        if port not in points:
            raise Failure(f"no index points for pin {port}")
        if pin_kind(pin) == "input" and len(points[port]) > 1:
            capacitance = next(i for i, item in enumerate(pin.items)
                               if isinstance(item, str) and item.startswith("capacitance"))
            pin.items.insert(capacitance + 1, f"max_transition : {points[port][-1]};")
        for timing in pin.groups("timing"):
            related = timing.attribute("related_pin")
            kind = timing.attribute("timing_type")
            if kind in CONSTRAINTS:
                check, edge = CONSTRAINTS[kind]
                for position, group in enumerate(timing.items):
                    if isinstance(group, Group) and group.kind() in ("rise_constraint", "fall_constraint"):
                        data = group.kind().split("_")[0]
                        timing.items[position] = table(f"{group.kind()}(constraint_template)", points[related],
                                                       points[port],
                                                       rows(port, f"{check}_{data}", f"{related}_{edge}", related))
                        filled += 1
            elif kind == "rising_edge":
                capacitance = float(pin.attribute("capacitance"))
                totals = [f"{float(load) + capacitance:.4f}" for load in points[port]]
                for position, group in enumerate(timing.items):
                    if isinstance(group, Group) and group.kind() in DELAYS:
                        scale = late if DELAYS[group.kind()].startswith("delay") else 1.0
                        timing.items[position] = table(f"{group.kind()}(delay_template)", points[related],
                                                       totals, rows(port, DELAYS[group.kind()], related, related,
                                                                    scale))
                        filled += 1
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise Failure(f"pin {port} has a {kind} arc, which has no table rule")
    if missing:
        for key in missing[:20]:
            print(f"model_tables: no flat figure for {key}", file=sys.stderr)
        raise Failure(f"{len(missing)} table entries have no flat figure")

    # The new templates go after the last one that the model has.
    last = max(i for i, item in enumerate(library.items) if isinstance(item, Group) and item.kind() == "lu_table_template")
    library.items.insert(last + 1, TEMPLATES)
    write_liberty(library, arguments.out)
    print(f"model_tables: {filled} tables filled in {arguments.out}")


# ----------------------------------------------------------------------------
# Points of a finished model
# ----------------------------------------------------------------------------

def points_command(arguments):
    cell = macro_cell(read_liberty(arguments.lib))
    points, kinds, related_points = {}, {}, {}

    def agree(store, port, values, what):
        if port in store and store[port] != values:
            raise Failure(f"{what} of {port} differ between tables")
        store[port] = values

    for pin in pins_of(cell):
        port = pin.name()
        kinds[port] = "transition" if pin_kind(pin) == "input" else "load"
        capacitance = float(pin.attribute("capacitance")) if kinds[port] == "load" else 0.0
        for timing in pin.groups("timing"):
            related = timing.attribute("related_pin")
            for group in timing.groups():
                if group.index(1) is None or group.index(2) is None:
                    continue
                agree(points, port, [f"{float(value) - capacitance:.4f}" for value in group.index(2)],
                      "index points")
                agree(related_points, related, group.index(1), "clock index points")
    for port, values in related_points.items():
        agree(points, port, values, "index points")
    for pin in pins_of(cell):
        port = pin.name()
        if port not in points:
            points[port] = ["0.0000"] if kinds[port] == "transition" else list(LOADS_PF)
        largest = pin.attribute("max_transition")
        if kinds[port] == "transition" and len(points[port]) > 1 and (
                largest is None or float(largest) != float(points[port][-1])):
            raise Failure(f"input {port}: max_transition {largest} is not its last index point")
        if kinds[port] == "transition" and float(points[port][0]) != 0.0:
            raise Failure(f"input {port}: index does not start at zero")
    write_points(arguments.out, points, kinds)
    print(f"model_tables: index points of {len(points)} pins from {arguments.lib}")


# ----------------------------------------------------------------------------
# Points between the index points
# ----------------------------------------------------------------------------

def between_command(arguments):
    """The midpoint of each interval of every index, where a table is read
    by interpolation alone. A pin with a single point keeps it."""
    kinds = {row["port"]: row["kind"] for row in read_tsv(arguments.points, ("port", "kind", "points"))}
    points, middles = read_points(arguments.points), {}
    for port, values in points.items():
        numbers = [float(value) for value in values]
        middles[port] = [f"{(low + high) / 2.0:.4f}" for low, high in zip(numbers, numbers[1:])] or values
    write_points(arguments.out, middles, kinds)
    print(f"model_tables: points between the index points of {len(middles)} pins")


def main():
    parser = argparse.ArgumentParser(description="Index, fill and read back the tables of the macro's timing model.")
    commands = parser.add_subparsers(dest="command", required=True)
    index = commands.add_parser("index", help="index points from the driven and limit transitions")
    index.add_argument("--base", required=True, help="model from write_timing_model")
    index.add_argument("--points", required=True, help="model_points.tcl output")
    index.add_argument("--out", required=True)
    fill = commands.add_parser("fill", help="tables from flat figures at the index points")
    fill.add_argument("--base", required=True)
    fill.add_argument("--points", required=True)
    fill.add_argument("--figures", required=True, help="port_timing.tcl output of the flat design, "
                      "PORT_SWEEP lines")
    fill.add_argument("--derates", help="SDC whose set_timing_derate lines the flat figures were timed with")
    fill.add_argument("--out", required=True)
    points = commands.add_parser("points", help="index points of a finished model")
    points.add_argument("--lib", required=True)
    points.add_argument("--out", required=True)
    between = commands.add_parser("between", help="midpoints of the index points")
    between.add_argument("--points", required=True)
    between.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"index": index_command, "fill": fill_command, "points": points_command,
         "between": between_command}[arguments.command](arguments)
    except (Failure, OSError) as failure:
        print(f"model_tables: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
