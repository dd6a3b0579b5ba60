#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py    Scan shift simulation of every chain
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(path):
    """Ports and kind of every cell in the kit's Verilog models."""
    text = open(path).read()
    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, ports, body = match.groups()
        function = body.split("specify")[0]
        gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
        outputs = re.findall(r"^\s*output\s+([\w\s,]+);", function, re.M)
        models[name] = {
            "ports": [port.strip() for port in ports.split(",")],
            "outputs": [port.strip() for line in outputs for port in line.split(",")],
            "buffer": gates == ["buf"],
            "inverter": gates == ["not"],
            "flop": any(gate.startswith("ihp_dff") for gate in gates),
        }
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(text):
    """Instances of the top module as (cell, name, {pin: net})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = tokens.index("module")
    position = tokens.index(";", position) + 1
    instances = []
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
            continue
        if word == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            target = "".join(plain(token) for token in tokens[position + 1:equals])
            value = "".join(plain(token) for token in tokens[equals + 1:end])
            instances.append(("assign", f"assign {target}", {"A": value, "X": target}))
            position = end + 1
            continue
        cell, name = word, plain(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            depth, expression = 0, []
            while depth > 0 or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                expression.append(plain(tokens[position]))
                position += 1
            pins[pin] = "".join(expression) or None
            position += 1
        position += 2
        instances.append((cell, name, pins))
    return instances


# ----------------------------------------------------------------------------
# Chain view
# ----------------------------------------------------------------------------

def stil_block(text, keyword, name=None):
    """Body of the first block that opens with keyword (and name)."""
    head = re.escape(keyword) + (r"\s+" + re.escape(f'"{name}"') if name else "")
    match = re.search(head + r"\s*\{", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        if position >= len(text):
            return None
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1]


def stil_time(value):
    match = re.fullmatch(r"'\s*([\d.]+)\s*ns\s*'", value.strip())
    if not match:
        raise ValueError(f"time {value} is not in ns")
    return float(match.group(1))


def stil_vectors(body, groups):
    """Vectors of a procedure body, loops expanded, as {signal: value}."""
    vectors = []
    for match in re.finditer(r"Loop\s+(\d+)\s*\{\s*V\s*\{(.*?)\}\s*\}|\bV\s*\{(.*?)\}", body, re.S):
        count, inner, single = match.groups()
        blocks = [single] if single is not None else [inner] * int(count)
        for block in blocks:
            vector = {}
            for signal, value in re.findall(r'"([^"]+)"\s*=\s*([^;]+);', block):
                members = groups.get(signal, [signal])
                value = value.strip()
                if len(value) != len(members):
                    raise ValueError(f"{signal} = {value} has {len(value)} values for {len(members)} signals")
                vector.update(zip(members, value))
            vectors.append(vector)
    return vectors


def read_view(path):
    """Chains, shift waveform and procedures of the STIL chain view."""
    raw = open(path).read()
    text = re.sub(r"//[^\n]*|\bAnn\s*\{\*.*?\*\}", "", raw, flags=re.S)
    view = {"chains": {}, "problems": []}
    problems = view["problems"]

    groups = {}
    body = stil_block(text, "SignalGroups") or ""
    for name, members in re.findall(r'"([^"]+)"\s*=\s*\'(.*?)\'', body, re.S):
        groups[name] = re.findall(r'"([^"]+)"', members)

    # Chains, with each cell's clock and edge from its comment
    structures = stil_block(raw, "ScanStructures") or ""
    for name in re.findall(r'ScanChain\s+"([^"]+)"', structures):
        block = stil_block(structures, "ScanChain", name)
        fields = {key: value for key, value in re.findall(r'\b(ScanLength|ScanIn|ScanOut|ScanEnable|'
                                                          r'ScanMasterClock)\s+"?([^";]+)"?\s*;', block)}
        cells = re.search(r"\bScanCells\b(.*?)^\s*;", block, re.S | re.M)
        members = re.findall(r'^\s*"([^"]+)"\s*//\s*(\S+)\s+(rise|fall)\s*$', cells.group(1), re.M) if cells else []
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields.get("ScanIn", ""))
        if not scan_in or fields.get("ScanOut") != f"scan_out[{scan_in.group(1)}]":
            problems.append(f"chain {name}: scan pins {fields.get('ScanIn')} and {fields.get('ScanOut')}")
            continue
        chain = int(scan_in.group(1))
        clock = fields.get("ScanMasterClock")
        if not members or len(members) != len(cells.group(1).split("\n")) - 2:
            problems.append(f"chain {chain}: a ScanCells line without its clock and edge")
        if int(fields.get("ScanLength", -1)) != len(members):
            problems.append(f"chain {chain}: ScanLength {fields.get('ScanLength')} against {len(members)} cells")
        if fields.get("ScanEnable") != "scan_en":
            problems.append(f"chain {chain}: ScanEnable {fields.get('ScanEnable')}")
        if any(cell_clock != clock for cell, cell_clock, edge in members):
            problems.append(f"chain {chain}: a cell off the ScanMasterClock {clock}")
        view["chains"][chain] = [(cell, edge) for cell, cell_clock, edge in members]

    # Shift waveform
    table = stil_block(text, "WaveformTable", "_shift") or ""
    try:
        view["period"] = stil_time(re.search(r"Period\s+('[^']*')", table).group(1))
        clocks = re.search(r'"_clocks"\s*\{\s*1P\s*\{(.*?)\}', table, re.S).group(1)
        events = re.findall(r"('[^']*')\s+(\S+?)\s*;", clocks)
        pulse = [(stil_time(time), states.split("/")[1]) for time, states in events]
        view["fall"] = next(time for time, state in pulse if state == "D")
        view["rise"] = next(time for time, state in pulse if state == "U" and time > view["fall"])
        if pulse[0] != (0.0, "U") or [time for time, state in pulse if state == "D"] != [view["fall"]]:
            raise ValueError("clock pulse is not a rest-high pulse")
        view["input"] = stil_time(re.search(r'"_in"\s*\{\s*01\s*\{\s*(\'[^\']*\')\s*D/U', table).group(1))
        view["strobe"] = stil_time(re.search(r'"_po"\s*\{\s*LHX\s*\{.*?(\'[^\']*\')\s*L/H/X', table,
                                             re.S).group(1))
    except (AttributeError, StopIteration, ValueError, IndexError) as error:
        problems.append(f"WaveformTable _shift unread: {error}")

    # Procedures
    try:
        setup = stil_block(stil_block(text, "MacroDefs") or "", "\"test_setup\"")
        load = stil_block(stil_block(text, "Procedures") or "", "\"load_unload\"")
        view["setup"] = stil_vectors(setup, groups)
        view["load"] = stil_vectors(load.split("Shift")[0], groups)
        view["shift"] = stil_vectors(stil_block(load, "Shift"), groups)
    except (TypeError, ValueError) as error:
        problems.append(f"procedures unread: {error}")
    return view


def latency(cells, view):
    """Vectors from the one that applies a bit at scan_in to the one whose
    strobe sees it at scan_out, following the capture edge of each cell."""
    period = view["period"]
    edge_time = {"rise": view["rise"], "fall": view["fall"]}
    time = view["input"]
    for name, edge in cells:
        offset = edge_time[edge]
        vector = int((time - offset) // period) + 1
        if vector * period + offset - time < 1.0:
            raise ValueError(f"{name} captures within 1 ns of its data")
        time = vector * period + offset
    vector = int((time - view["strobe"]) // period) + 1
    return vector


def walk_chains(instances, models, chains):
    """Follow every chain through the netlist from scan_in to scan_out."""
    models = dict(models, assign={"ports": ["X", "A"], "outputs": ["X"], "buffer": True,
                                  "inverter": False, "flop": False})
    loads = collections.defaultdict(list)
    for cell, name, pins in instances:
        outputs = models[cell]["outputs"] if cell in models else []
        for pin, net in pins.items():
            if net is not None and pin not in outputs:
                loads[net].append((cell, name, pin))

    by_name = {name: (cell, pins) for cell, name, pins in instances}
    problems = []

    def scan_loads(net, inverted=False, depth=0):
        found = []
        for cell, name, pin in loads.get(net, []):
            model = models.get(cell, {})
            if model.get("buffer") or model.get("inverter"):
                output = by_name[name][1][model["outputs"][0]]
                if output is not None and depth < 64:
                    found += scan_loads(output, inverted ^ model["inverter"], depth + 1)
            elif pin == "SCD":
                found.append((name, inverted))
        return found

    def reaches(net, port, depth=0):
        if net == port:
            return True
        for cell, name, pin in loads.get(net, []):
            model = models.get(cell, {})
            if (model.get("buffer") or model.get("inverter")) and depth < 64:
                output = by_name[name][1][model["outputs"][0]]
                if output is not None and reaches(output, port, depth + 1):
                    return True
        return False

    for chain in range(CHAINS):
        expected = [name for name, edge in chains.get(chain, [])]
        if not expected:
            problems.append(f"chain {chain} is missing from the chain order")
            continue
        net = f"scan_in[{chain}]"
        for index, name in enumerate(expected):
            found = scan_loads(net)
            if [entry[0] for entry in found] != [name]:
                problems.append(f"chain {chain} link {index}: {net} reaches {found or 'no scan input'}, "
                                f"expected {name}")
                break
            if found[0][1]:
                problems.append(f"chain {chain} link {index}: {net} is inverted")
            cell, pins = by_name[name]
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q net")
                break
        else:
            if not reaches(net, f"scan_out[{chain}]"):
                problems.append(f"chain {chain}: last net {net} does not reach scan_out[{chain}]")

    stitched = {name for chain in chains.values() for name, edge in chain}
    for cell, name, pins in instances:
        model = models.get(cell, {})
        if model.get("flop") and "SCD" in model["ports"] and name not in stitched:
            problems.append(f"scan flop {name} is on no chain")
    return problems


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def delay_outputs(text, models, delay):
    """Route every flop output through a delayed assignment. With the kit's
    zero-delay models, a flop behind a deeper clock branch would otherwise
    sample its neighbour's new value."""
    flops = [name for name, model in models.items() if model["flop"]]
    statement = re.compile(r"^(\s*(?:%s)\s+(?:\\\S+\s|\w+)\s*\()(.*?)(\);)" % "|".join(flops), re.M | re.S)
    delayed = []

    def connect(match):
        head, body, tail = match.groups()
        cell = head.split()[0]

        def output(pin):
            expression = pin.group(2).strip()
            net = f"scan_delay_{len(delayed)}"
            delayed.append((net, expression))
            return f".{pin.group(1)}({net})"

        pins = "|".join(models[cell]["outputs"])
        body = re.sub(r"\.(%s)\s*\(\s*(\\\S+\s+|[^()\s]+)\s*\)" % pins, output, body)
        return head + body + tail

    text = statement.sub(connect, text)
    header = re.search(r"\bmodule\b.*?;", text, re.S)
    declarations = "".join(f"\n wire {net};" for net, expression in delayed)
    assignments = "".join(f" assign #{delay} {expression} = {net};\n" for net, expression in delayed)
    end = text.rindex("endmodule")
    text = text[:header.end()] + declarations + text[header.end():end] + assignments + text[end:]
    return "`timescale 1ns/1ps\n" + text, len(delayed)


SETUP_SIGNALS = ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "test_mode", "scan_en")
SRAM_ENABLE = re.compile(r"[AB]_(?:BIST_)?(?:MEN|WEN|REN)|[AB]_BIST_EN")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def sram_enables(instances):
    """Enable pins of every SRAM macro, as hierarchical references."""
    pins = []
    for cell, name, connections in instances:
        if cell.startswith("RM_IHPSG13_"):
            pins += [(name, pin) for pin in sorted(connections) if SRAM_ENABLE.fullmatch(pin)]
    lines = [f"  localparam int SRAM_ENABLES = {len(pins)};",
             "  wire [SRAM_ENABLES-1:0] sram_enable = {" + ",\n    ".join(
                 f"dut.{escaped(name)}.{pin}" for name, pin in reversed(pins)) + "};",
             "  string sram_enable_name [SRAM_ENABLES] = '{" + ",\n    ".join(
                 f'"{name}.{pin}"' for name, pin in pins) + "};"]
    return "\n".join(lines) + "\n", len({name for name, pin in pins}), len(pins)


def setup_lines(vectors, held):
    """One line per vector: clock pulses, then reset and mode values."""
    lines = []
    for vector in vectors:
        values = []
        for signal in SETUP_SIGNALS:
            value = vector.get(signal, held.get(signal))
            if signal in ("clk", "cfg_clk"):
                value = {"P": "1", "1": "0"}.get(value)
            if value not in ("0", "1"):
                raise ValueError(f"{signal} is {value} in a vector")
            values.append(value)
        lines.append(" ".join(values))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True, help="STIL chain view (scripts/scan_view.py)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell and SRAM models, cells first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--clock-to-q", default="0.1")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = read_models(arguments.models[0])
    view = read_view(arguments.view)
    chains = view["chains"]
    text = open(arguments.netlist).read()
    instances = read_netlist(text)

    # Structure
    problems = view["problems"] + walk_chains(instances, models, chains)
    for problem in problems[:20]:
        print("LINK", problem)
    if len(problems) > 20:
        print(f"LINK ... {len(problems) - 20} more")
    if view["problems"]:
        print("SCAN SIM FAIL: the view is not read")
        return 1
    for chain in range(CHAINS):
        members = chains.get(chain, [])
        falling = sum(edge == "fall" for name, edge in members)
        print(f"chain {chain}: {len(members)} flops, {falling} on the falling edge first")

    # Protocol
    try:
        held = view["load"][-1]
        if any(held.get(signal) != view["shift"][0].get(signal, held.get(signal))
               for signal in SETUP_SIGNALS[2:]):
            raise ValueError("a reset or mode pin changes between load_unload and its Shift vector")
        setup = setup_lines(view["setup"], {})
        shift = setup_lines(view["shift"], held)
        latencies = {chain: latency(members, view) for chain, members in chains.items()}
    except (ValueError, IndexError, KeyError) as error:
        print(f"SCAN SIM FAIL: protocol of the view: {error}")
        return 1
    if shift[0].split()[:2] != ["1", "1"]:
        print("SCAN SIM FAIL: the Shift vector does not pulse both clocks")
        return 1
    open(os.path.join(arguments.work, "setup.vec"), "w").write("\n".join(setup) + "\n")
    print(f"test_setup: {len(setup)} vectors, shift with rst_n cfg_rst_n test_mode scan_en = "
          f"{' '.join(shift[0].split()[2:])}, period {view['period']:g} ns, input {view['input']:g} ns, "
          f"fall {view['fall']:g} ns, strobe {view['strobe']:g} ns, rise {view['rise']:g} ns")

    # SRAM enables
    include, macros, pins = sram_enables(instances)
    if macros != 7:
        print(f"SCAN SIM FAIL: {macros} SRAM macros in the netlist, 7 expected")
        return 1
    open(os.path.join(arguments.work, "sram_enables.svh"), "w").write(include)
    print(f"{pins} enable pins of {macros} SRAM macros watched while scan_en is high")

    # Shift
    delayed_text, count = delay_outputs(text, models, arguments.clock_to_q)
    open(os.path.join(arguments.work, "netlist.v"), "w").write(delayed_text)
    print(f"{count} flop outputs delayed by {arguments.clock_to_q} ns")

    binary = os.path.abspath(os.path.join(arguments.work, "scan_shift_sim.vvp"))
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_sim", "-I", ".",
                       "-o", binary, os.path.abspath(arguments.bench), "netlist.v"]
    compile_command += [os.path.abspath(model) for model in arguments.models]
    with open(os.path.join(arguments.work, "compile.log"), "w") as log:
        result = subprocess.run(compile_command, cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print(f"SCAN SIM FAIL: iverilog stopped, see {arguments.work}/compile.log")
        return 1

    plusargs = [f"+pattern={arguments.pattern}", "+setup=setup.vec", f"+shift={shift[0].replace(' ', '')}"]
    plusargs += [f"+{key}={view[key]}" for key in ("period", "input", "fall", "strobe", "rise")]
    for chain in range(CHAINS):
        plusargs.append(f"+length{chain}={len(chains.get(chain, []))}")
        if chain in latencies:
            plusargs.append(f"+latency{chain}={latencies[chain]}")
    with open(os.path.join(arguments.work, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=arguments.work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "SCAN SHIFT", "SRAM ENABLE")):
            print(line)

    shifted = result.returncode == 0 and "SCAN SHIFT PASS" in lines
    if not any(line.startswith("SCAN SHIFT") for line in lines):
        print(f"SCAN SIM FAIL: no verdict from the bench, see {arguments.work}/simulate.log")
        for line in lines[-5:]:
            print(line)
    if problems or not shifted:
        print("SCAN SIM FAIL")
        return 1
    print("SCAN SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
