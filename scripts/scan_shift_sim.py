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
# Chain order
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = collections.defaultdict(list)
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        chain, clock, edge, name = line.split()
        chains[int(chain)].append((name.replace("\\", ""), edge))
    return chains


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


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by scan_stitch.tcl")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell and SRAM models, cells first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", default="40.0")
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--clock-to-q", default="0.1")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = read_models(arguments.models[0])
    chains = read_chains(arguments.chains)
    text = open(arguments.netlist).read()
    instances = read_netlist(text)

    # Structure
    problems = walk_chains(instances, models, chains)
    for problem in problems[:20]:
        print("LINK", problem)
    if len(problems) > 20:
        print(f"LINK ... {len(problems) - 20} more")
    for chain in range(CHAINS):
        members = chains.get(chain, [])
        falling = sum(edge == "fall" for name, edge in members)
        print(f"chain {chain}: {len(members)} flops, {falling} on the falling edge first")

    # Shift
    delayed_text, count = delay_outputs(text, models, arguments.clock_to_q)
    open(os.path.join(arguments.work, "netlist.v"), "w").write(delayed_text)
    print(f"{count} flop outputs delayed by {arguments.clock_to_q} ns")

    binary = os.path.abspath(os.path.join(arguments.work, "scan_shift_sim.vvp"))
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_sim",
                       "-o", binary, os.path.abspath(arguments.bench), "netlist.v"]
    compile_command += [os.path.abspath(model) for model in arguments.models]
    with open(os.path.join(arguments.work, "compile.log"), "w") as log:
        result = subprocess.run(compile_command, cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print(f"SCAN SIM FAIL: iverilog stopped, see {arguments.work}/compile.log")
        return 1

    plusargs = [f"+period={arguments.period}", f"+pattern={arguments.pattern}"]
    for chain in range(CHAINS):
        members = chains.get(chain, [])
        plusargs.append(f"+length{chain}={len(members)}")
        plusargs.append(f"+falling_first{chain}={int(bool(members) and members[0][1] == 'fall')}")
    with open(os.path.join(arguments.work, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=arguments.work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "SCAN SHIFT")):
            print(line)

    shifted = result.returncode == 0 and "SCAN SHIFT PASS" in lines
    if problems or not shifted:
        print("SCAN SIM FAIL")
        return 1
    print("SCAN SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
