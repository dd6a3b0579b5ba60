#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional patch of the routed database
# ============================================================================

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PATTERN_BITS = 8192
PREFIX       = "eco11_"
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
TIE_MASTERS  = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
TIE_FANOUT   = 8
UNSCANNED    = ("scan_out",)
REGISTER_TAG = re.compile(r"\$_(?:ALDFF|DFFSRE|DFFSR|DFFE|SDFFE|SDFFCE|SDFF|DFF|DLATCH)_[A-Z0-9]*_?$")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(text):
    """Yield (cell name, cell body) for every cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced cell {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in liberty_groups(text):
            pins, functions = {}, {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", chunk, re.S)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                width = re.search(r"bus_type\s*:\s*\"?\w*?(\d+)\"?", chunk)
                pins[bus.group(1) + "[*]"] = direction.group(1) if direction else "input"
            kind = "logic"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\b(latch|clock_gating_integrated_cell)\b", body):
                kind = "gate"
            elif re.search(r"\bmemory\s*\(|is_macro_cell|\bbus\s*\(", body) or not functions and any(
                    d == "output" for d in pins.values()):
                kind = "macro"
            cells[name] = {"pins": pins, "functions": functions, "kind": kind}
    return cells


def pin_direction(cells, master, pin):
    info = cells.get(master)
    if info is None:
        return None
    if pin in info["pins"]:
        return info["pins"][pin]
    bus = re.sub(r"\[\d+\]$", "[*]", pin)
    return info["pins"].get(bus)


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

def compile_function(text):
    """Liberty function text to a callable on a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"bad function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"bad function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_inputs(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_inputs(child, found)
    return found


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.insts, self.pins, self.bterms, self.nets = {}, defaultdict(dict), {}, {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                self.insts[fields[1]] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                         "orient": fields[5], "status": fields[6]}
            elif fields[0] == "P":
                self.pins[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "B":
                self.bterms[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "N":
                self.nets[fields[1]] = fields[2]
        self.cells = cells
        self.driver, self.loads = {}, defaultdict(list)
        for inst, pins in self.pins.items():
            master = self.insts[inst]["master"]
            for pin, net in pins.items():
                if self.nets.get(net) in ("POWER", "GROUND"):
                    continue
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((inst, pin))
        for name, (net, io) in self.bterms.items():
            if net and io == "INPUT":
                self.driver[net] = ("PORT", name)
            elif net:
                self.loads[net].append(("PORT", name))
        self.bterm_nets = {net for net, io in self.bterms.values() if net}
        self.registers = {}
        for inst, info in self.insts.items():
            if cells.get(info["master"], {}).get("kind") == "flop":
                self.registers[register_name(inst)] = inst

    def bterms_of(self, net):
        return net in self.bterm_nets

    def kind(self, inst):
        return self.cells.get(self.insts[inst]["master"], {}).get("kind")


def register_name(inst):
    return REGISTER_TAG.sub("", inst)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def free_value(key, mask_bits):
    """Weighted random bits of one free variable, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    words = lambda count: [generator.getrandbits(mask_bits) for _ in range(count)]
    sets = []
    for operator, count in (("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5)):
        value = words(1)[0] if count == 1 else None
        if value is None:
            parts = words(count)
            value = parts[0]
            for part in parts[1:]:
                value = value & part if operator == "and" else value | part
        sets.append(value)
    total = 0
    for index, value in enumerate(sets):
        total |= value << (index * mask_bits)
    return total


class Signatures:
    def __init__(self, netlist, trees):
        self.netlist, self.trees = netlist, trees
        self.mask = (1 << (5 * PATTERN_BITS)) - 1
        self.values = {}

    def free(self, key):
        return free_value(key, PATTERN_BITS)

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.free("undriven:" + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                self.values[current] = self.free("port:" + pin)
                stack.pop()
                continue
            kind = self.netlist.kind(inst)
            if kind == "flop":
                value = self.free("reg:" + register_name(inst))
                self.values[current] = value ^ self.mask if pin.endswith("_N") else value
                stack.pop()
                continue
            if kind != "logic":
                self.values[current] = self.free(f"{kind}:{inst}/{pin}")
                stack.pop()
                continue
            tree = self.trees[self.netlist.insts[inst]["master"]][pin]
            inputs = {}
            pending = []
            for input_pin in function_inputs(tree, set()):
                input_net = self.netlist.pins[inst].get(input_pin)
                if input_net is None:
                    inputs[input_pin] = self.free(f"open:{inst}/{input_pin}")
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                if len(stack) > 200000:
                    fail(f"combinational loop near {current}")
                stack.extend(pending)
                continue
            self.values[current] = evaluate(tree, inputs, self.mask)
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

class Prover:
    """Combinational equivalence of net pairs by Yosys, cut at registers."""

    def __init__(self, database, patched, liberty, folder):
        self.database, self.patched = database, patched
        self.liberty, self.folder = liberty, folder
        self.keys = {}
        self.runs = 0

    def key(self, text):
        if text not in self.keys:
            self.keys[text] = f"k{len(self.keys)}"
        return self.keys[text]

    def cut_name(self, netlist, tag, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return self.key(f"undriven:{tag}:{net}")
        inst, pin = driver
        if inst == "PORT":
            return self.key("port:" + pin)
        kind = netlist.kind(inst)
        if kind == "flop":
            return self.key(f"reg:{register_name(inst)}:{'N' if pin.endswith('_N') else 'Q'}")
        if kind != "logic":
            return self.key(f"{kind}:{inst}/{pin}")
        return None

    def module(self, netlist, tag, outputs):
        names, inputs, cells, lines = {}, set(), [], []
        stack = [net for net in outputs.values() if not isinstance(net, int)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cut = self.cut_name(netlist, tag, net)
            if cut is not None:
                names[net] = cut
                inputs.add(cut)
                continue
            names[net] = f"{tag}_w{len(names)}"
            inst = netlist.driver[net][0]
            if inst in cells:
                continue
            cells.append(inst)
            master = netlist.insts[inst]["master"]
            for pin, pin_net in netlist.pins[inst].items():
                if pin_direction(netlist.cells, master, pin) == "input":
                    stack.append(pin_net)
        for inst in cells:
            master = netlist.insts[inst]["master"]
            for pin, pin_net in netlist.pins[inst].items():
                if pin_net not in names and pin_direction(netlist.cells, master, pin) == "output":
                    names[pin_net] = f"{tag}_w{len(names)}"
        return names, inputs, cells

    def write(self, path, module_name, netlist, tag, outputs, all_inputs, names, cells):
        with open(path, "w") as out:
            ports = sorted(all_inputs) + sorted(outputs)
            out.write(f"module {module_name} ({', '.join(ports)});\n")
            for name in sorted(all_inputs):
                out.write(f"  input {name};\n")
            for name in sorted(outputs):
                out.write(f"  output {name};\n")
            for net, name in sorted(names.items(), key=lambda item: item[1]):
                if name not in all_inputs:
                    out.write(f"  wire {name};\n")
            for index, inst in enumerate(cells):
                master = netlist.insts[inst]["master"]
                connections = []
                for pin, pin_net in sorted(netlist.pins[inst].items()):
                    if pin_direction(netlist.cells, master, pin) in ("input", "output") and pin_net in names:
                        connections.append(f".{pin}({names[pin_net]})")
                out.write(f"  {master} {tag}_c{index} ({', '.join(connections)});\n")
            for name, net in sorted(outputs.items()):
                value = f"1'b{net}" if isinstance(net, int) else names[net]
                out.write(f"  assign {name} = {value};\n")
            out.write("endmodule\n")

    def prove(self, pairs):
        """Names of the pairs {name: (database net or 0/1, patched net)} not proved equal."""
        import os
        import subprocess
        if not pairs:
            return set()
        self.runs += 1
        gold_outputs = {name: pair[0] for name, pair in pairs.items()}
        gate_outputs = {name: pair[1] for name, pair in pairs.items()}
        gold = self.module(self.database, "g", gold_outputs)
        gate = self.module(self.patched, "p", gate_outputs)
        all_inputs = gold[1] | gate[1]
        gold_path = os.path.join(self.folder, f"proof{self.runs}_gold.v")
        gate_path = os.path.join(self.folder, f"proof{self.runs}_gate.v")
        self.write(gold_path, "gold", self.database, "g", gold_outputs, all_inputs, gold[0], gold[2])
        self.write(gate_path, "gate", self.patched, "p", gate_outputs, all_inputs, gate[0], gate[2])
        script = "; ".join([f"read_liberty -ignore_miss_func {self.liberty}",
                            f"read_verilog {gold_path} {gate_path}", "hierarchy -check", "flatten",
                            "equiv_make gold gate proof", "hierarchy -top proof", "equiv_simple",
                            "equiv_status"])
        log_path = os.path.join(self.folder, f"proof{self.runs}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
        text = open(log_path).read()
        if result.returncode != 0 or "EQUIV_STATUS" not in text:
            fail(f"Yosys proof run {self.runs} failed, see {log_path}")
        status = text[text.index("EQUIV_STATUS"):]
        counted = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
        if not counted and "Equivalence successfully proven" not in status:
            fail(f"no equivalence status in {log_path}")
        unproven = set(re.findall(r"Unproven \$equiv \S+: \\(o\d+)_gold", status))
        if counted and int(counted.group(2)) != len(unproven):
            fail(f"{counted.group(2)} unproven cells but {len(unproven)} parsed in {log_path}")
        print(f"eco_patch: proof {self.runs}: {len(pairs)} pairs, {len(pairs) - len(unproven)} proved, "
              f"{len(unproven)} not", flush=True)
        return unproven


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, database, patched, cells, trees):
        self.database, self.patched, self.cells = database, patched, cells
        self.old = Signatures(database, trees)
        self.new = Signatures(patched, trees)
        self.rejected = set()
        self.by_signature = defaultdict(list)
        self.new_registers = set()

    def index_database(self):
        for net, sigtype in self.database.nets.items():
            if sigtype != "SIGNAL" or net not in self.database.driver:
                continue
            inst, pin = self.database.driver[net]
            if inst == "PORT" or self.database.kind(inst) != "logic":
                continue
            if net.startswith("clknet") or self.database.bterms_of(net):
                continue
            value = self.old.of(net)
            if value in (0, self.old.mask):
                continue
            self.by_signature[value].append(net)

    def best_database_net(self, value, name):
        candidates = [net for net in self.by_signature.get(value, ()) if (net, name) not in self.rejected]
        if not candidates:
            return None
        if name in candidates:
            return name

        def rank(net):
            master = self.database.insts[self.database.driver[net][0]]["master"]
            buffered = master.startswith(("sg13g2_buf", "sg13g2_dlygate"))
            return (buffered, -len(self.database.loads[net]), net)
        return min(candidates, key=rank)

    def start(self):
        self.built, self.logic, self.reused, self.constants = {}, {}, {}, {}

    def build(self, net):
        """Database net, new net or constant that carries the patched net."""
        if net in self.built:
            return self.built[net]
        value = self.new.of(net)
        driver = self.patched.driver.get(net)
        if driver is not None and driver[0] != "PORT" and self.patched.kind(driver[0]) == "flop":
            register = register_name(driver[0])
            if register in self.new_registers:
                self.built[net] = PREFIX + "q_" + clean(register)
            else:
                old_inst = self.database.registers[register]
                self.built[net] = self.database.pins[old_inst][driver[1]]
            return self.built[net]
        if (value == 0 or value == self.new.mask) and ("CONST", net) not in self.rejected:
            self.constants[net] = 1 if value else 0
            self.built[net] = self.constants[net]
            return self.built[net]
        found = self.best_database_net(value, net)
        if found is not None:
            self.reused[net] = found
            self.built[net] = found
            return found
        if driver is None or driver[0] == "PORT":
            fail(f"patched net {net} has no match in the database")
        inst, pin = driver
        kind = self.patched.kind(inst)
        if kind != "logic":
            fail(f"patched net {net} comes from {kind} {inst}, which the database lacks")
        name = PREFIX + clean(inst)
        master = self.patched.insts[inst]["master"]
        self.logic[name] = {"master": master, "source": inst, "pins": {}}
        for output_pin, output_net in self.patched.pins[inst].items():
            if pin_direction(self.cells, master, output_pin) == "output":
                self.built[output_net] = PREFIX + "n_" + clean(output_net)
                self.logic[name]["pins"][output_pin] = self.built[output_net]
        for input_pin, input_net in sorted(self.patched.pins[inst].items()):
            if pin_direction(self.cells, master, input_pin) == "input":
                self.logic[name]["pins"][input_pin] = self.build(input_net)
        return self.built[net]


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))


def bterms_of(netlist, net):
    return [name for name, (bterm_net, io) in netlist.bterms.items() if bterm_net == net]


# ----------------------------------------------------------------------------
# Database edit
# ----------------------------------------------------------------------------

class Edit:
    """The routed database's connectivity with the patch applied."""

    def __init__(self, database, cells):
        self.database, self.cells = database, cells
        self.pins = {inst: dict(pins) for inst, pins in database.pins.items()}
        self.masters = {inst: info["master"] for inst, info in database.insts.items()}
        self.added, self.removed = {}, set()
        self.touched = set()
        self.clock_leaves = set()
        self.ties = 0
        self.tie_nets = {}

    def direction(self, inst, pin):
        return pin_direction(self.cells, self.masters[inst], pin)

    def add(self, name, master, pins):
        self.added[name] = master
        self.masters[name] = master
        self.pins[name] = {}
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def connect(self, inst, pin, net):
        if isinstance(net, int):
            # One tie cell serves the constant inputs of a module's new
            # cells, up to the fanout limit.
            key = (net, inst.rsplit(".", 1)[0] if "." in inst else "")
            shared = self.tie_nets.get(key)
            if shared is None or shared[1] >= TIE_FANOUT:
                tie = f"{PREFIX}tie_{self.ties}"
                self.ties += 1
                master, output = TIE_MASTERS[net]
                self.add(tie, master, {output: tie + "_net"})
                shared = [tie + "_net", 0]
                self.tie_nets[key] = shared
            shared[1] += 1
            net = shared[0]
        old = self.pins[inst].get(pin)
        if old is not None:
            self.touched.add(old)
        self.pins[inst][pin] = net
        self.touched.add(net)

    def remove(self, inst):
        for net in self.pins[inst].values():
            self.touched.add(net)
        self.removed.add(inst)

    def live_loads(self, net, loads):
        count = 0
        for inst, pin in loads.get(net, ()):
            if inst == "PORT":
                count += 1
            elif inst not in self.removed and not self.masters[inst].startswith("sg13g2_antenna"):
                count += 1
        return count

    def loads(self):
        table = defaultdict(list)
        for inst, pins in self.pins.items():
            if inst in self.removed:
                continue
            for pin, net in pins.items():
                if self.direction(inst, pin) in ("input", "inout"):
                    table[net].append((inst, pin))
        for name, (net, io) in self.database.bterms.items():
            if net and io != "INPUT":
                table[net].append(("PORT", name))
        return table

    def sweep(self, keep):
        """Remove old cells whose outputs drive nothing, and diodes on nets they leave."""
        swept = []
        while True:
            table = self.loads()
            dead = []
            for inst, pins in self.pins.items():
                if inst in self.removed or inst in self.added or inst in keep:
                    continue
                master = self.masters[inst]
                info = self.cells.get(master)
                if info is None or info["kind"] not in ("logic", "flop"):
                    continue
                outputs = [net for pin, net in pins.items() if self.direction(inst, pin) == "output"]
                if outputs and all(self.live_loads(net, table) == 0 for net in outputs):
                    dead.append(inst)
            if not dead:
                break
            for inst in dead:
                self.remove(inst)
                swept.append(inst)
        driven = set()
        for inst, pins in self.pins.items():
            if inst not in self.removed:
                driven.update(net for pin, net in pins.items() if self.direction(inst, pin) == "output")
        driven.update(net for net, io in self.database.bterms.values() if io == "INPUT")
        for inst, pins in self.pins.items():
            if inst not in self.removed and self.masters[inst].startswith("sg13g2_antenna"):
                if all(net not in driven for net in pins.values()
                       if self.database.nets.get(net) not in ("POWER", "GROUND")):
                    self.remove(inst)
                    swept.append(inst)
        return swept



# ----------------------------------------------------------------------------
# Dead cells reused
# ----------------------------------------------------------------------------

# A swept cell of the same master as a copied gate, near that gate's spot,
# takes the gate's connections in place of a new cell: the start cell keeps
# its name, place and output net, so its nets keep their wires wherever its
# pins stay on them, and the patch adds and removes one cell fewer.
REUSE_REACH = 200000  # database units (200 um at 1,000 a micron), Manhattan


def output_pins(edit, inst):
    return [pin for pin in edit.pins[inst] if edit.direction(inst, pin) == "output"]


def reuse(edit, database, position, copied):
    """Give copied gates to swept cells of their master; return {copied gate: swept cell}."""
    location = {inst: (info["x"], info["y"]) for inst, info in database.insts.items()}
    dead = defaultdict(list)
    for inst in sorted(edit.removed):
        info = edit.cells.get(edit.masters[inst])
        if info is None or info["kind"] != "logic" or len(output_pins(edit, inst)) != 1:
            continue
        if inst in database.registers.values():
            continue
        dead[edit.masters[inst]].append(inst)
    options = []
    for gate in sorted(copied):
        if gate not in edit.added or len(output_pins(edit, gate)) != 1:
            continue
        for inst in dead.get(edit.added[gate], ()):
            reach = distance(position[gate], location[inst])
            if reach > REUSE_REACH:
                continue
            kept = sum(1 for pin, net in edit.pins[gate].items()
                       if edit.direction(gate, pin) == "input" and database.pins[inst].get(pin) == net)
            options.append((-kept, reach, gate, inst))
    options.sort()
    chosen, taken = {}, set()
    for _, _, gate, inst in options:
        if gate in chosen or inst in taken:
            continue
        chosen[gate] = inst
        taken.add(inst)
    # The gate's output net becomes the swept cell's output net.
    rename = {}
    for gate, inst in chosen.items():
        gate_pin = output_pins(edit, gate)[0]
        rename[edit.pins[gate][gate_pin]] = database.pins[inst][gate_pin]
    for gate, inst in sorted(chosen.items()):
        supplies = {pin: net for pin, net in database.pins[inst].items()
                    if database.nets.get(net) in ("POWER", "GROUND")}
        edit.pins[inst] = {**supplies, **edit.pins[gate]}
        edit.removed.discard(inst)
        del edit.added[gate]
        del edit.pins[gate]
        del edit.masters[gate]
    for inst, pins in edit.pins.items():
        for pin, net in pins.items():
            if net in rename:
                pins[pin] = rename[net]
    edit.touched = {rename.get(net, net) for net in edit.touched}
    return chosen

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

def targets(edit, database):
    """Spots for new cells, each at the mean of its neighbours."""
    location = {inst: (info["x"], info["y"]) for inst, info in database.insts.items()}
    members = defaultdict(list)
    for inst, pins in edit.pins.items():
        if inst in edit.removed:
            continue
        for pin, net in pins.items():
            if database.nets.get(net) not in ("POWER", "GROUND"):
                members[net].append(inst)
    fixed_pull = {}
    for net, insts in members.items():
        old = [inst for inst in insts if inst not in edit.added]
        if len(old) > 8:
            driver = database.driver.get(net)
            old = [driver[0]] if driver and driver[0] != "PORT" else old[:8]
        fixed_pull[net] = old
    position = {}
    for inst in edit.added:
        points = [location[other] for net in edit.pins[inst].values() for other in fixed_pull.get(net, ())]
        position[inst] = mean(points) if points else None
    for inst in edit.added:
        if position[inst] is None:
            position[inst] = mean([p for p in position.values() if p is not None])
    for _ in range(40):
        for inst in sorted(edit.added):
            points = []
            for net in edit.pins[inst].values():
                points.extend(location[other] for other in fixed_pull.get(net, ()))
                points.extend(position[other] for other in members.get(net, ())
                              if other in edit.added and other != inst)
            if points:
                position[inst] = mean(points)
    return {inst: (int(x), int(y)) for inst, (x, y) in position.items()}


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Loads on buffer trees
# ----------------------------------------------------------------------------

FANOUT_LIMIT = 8


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def tree_nets(edit, database, net):
    """Nets of the buffer tree that carries a net, from its root down."""
    root = net
    while True:
        driver = database.driver.get(root)
        if driver is None or driver[0] == "PORT" or not is_buffer(database.insts[driver[0]]["master"]):
            break
        inputs = [n for pin, n in database.pins[driver[0]].items() if edit.direction(driver[0], pin) == "input"]
        root = inputs[0]
    found, stack = [], [root]
    while stack:
        current = stack.pop()
        found.append(current)
        for inst, pin in database.loads.get(current, ()):
            if inst != "PORT" and is_buffer(database.insts[inst]["master"]) \
                    and edit.pins[inst] == database.pins[inst] and inst not in edit.removed:
                stack.extend(n for p, n in database.pins[inst].items() if edit.direction(inst, p) == "output")
    return [net for net in found if not database.bterms_of(net)]


def new_leaf(edit, database, leaves, fanout, here, location):
    """A new clock buffer beside the nearest full leaf, on that leaf's parent net."""
    choices = []
    for leaf in leaves:
        driver = database.driver.get(leaf)
        if driver is None or driver[0] == "PORT" or driver[0] not in database.insts:
            continue
        inputs = [n for pin, n in database.pins[driver[0]].items() if edit.direction(driver[0], pin) == "input"]
        if len(inputs) == 1 and fanout.get(inputs[0], 0) < FANOUT_LIMIT:
            choices.append((distance(location[driver[0]], here), leaf, driver[0], inputs[0]))
    if not choices:
        return None
    _, leaf, driver, parent = min(choices)
    name = f"{PREFIX}clkbuf_{len([i for i in edit.added if i.startswith(PREFIX + 'clkbuf_')])}"
    master = database.insts[driver]["master"]
    pins = {pin: (parent if edit.direction(driver, pin) == "input" else name + "_net")
            for pin, net in database.pins[driver].items() if database.nets.get(net) not in ("POWER", "GROUND")}
    edit.add(name, master, pins)
    edit.clock_leaves.add(name + "_net")
    fanout[parent] = fanout.get(parent, 0) + 1
    location[name] = location[driver]
    return name + "_net"


def spread(edit, database, position, clock_nets):
    """Move each new load of a kept net to the nearest net of its tree with room."""
    location = {inst: (info["x"], info["y"]) for inst, info in database.insts.items()}
    location.update(position)
    table = edit.loads()
    fanout = {net: edit.live_loads(net, table) for net in table}
    moved = 0
    extra = defaultdict(list)
    for inst in sorted(edit.pins):
        if inst in edit.removed:
            continue
        for pin, net in sorted(edit.pins[inst].items()):
            if database.nets.get(net) not in ("SIGNAL", "CLOCK"):
                continue
            if edit.direction(inst, pin) != "input" or database.pins.get(inst, {}).get(pin) == net:
                continue
            if pin == "SCD":
                continue
            if inst in clock_nets and pin == "CLK":
                options = clock_nets[inst] + extra[tuple(clock_nets[inst])]
            else:
                options = tree_nets(edit, database, net)
            here = location[inst]

            def reach(option):
                driver = database.driver.get(option)
                if driver is None or driver[0] == "PORT":
                    return 10 ** 12
                return distance(location[driver[0]], here)
            room = [option for option in options if fanout.get(option, 0) < FANOUT_LIMIT or option == net
                    and fanout.get(option, 0) <= FANOUT_LIMIT]
            if not room and pin == "CLK" and inst in clock_nets:
                leaf = new_leaf(edit, database, options, fanout, here, location)
                if leaf is not None:
                    extra[tuple(clock_nets[inst])].append(leaf)
                    fanout[leaf] = 0
                    room = [leaf]
            if not room:
                continue
            best = min(room, key=lambda option: (reach(option), option))
            if best != net:
                fanout[net] = fanout.get(net, 1) - 1
                fanout[best] = fanout.get(best, 0) + 1
                edit.connect(inst, pin, best)
                moved += 1
    return moved


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, edge, inst = line.split()
        chains[int(chain)].append([clock, edge, inst])
        clocks[int(chain)] = clock
    return chains, clocks


def chain_tail(edit, database, chain):
    """The scan_out buffer of a chain and the net at its input."""
    port_net = database.bterms[f"scan_out[{chain}]"][0]
    driver = database.driver.get(port_net)
    if driver is None or driver[0] == "PORT":
        fail(f"scan_out[{chain}] has no buffer")
    buffer = driver[0]
    inputs = [pin for pin in edit.pins[buffer] if edit.direction(buffer, pin) == "input"]
    if len(inputs) != 1:
        fail(f"scan_out[{chain}] driver {buffer} is not a buffer")
    return buffer, inputs[0]


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------

def tcl_name(name):
    if any(character in name for character in "{} \t\n"):
        fail(f"name {name} needs quoting")
    return "{" + name + "}"


def write_tcl(path, edit, database, position, new_nets, removed_nets, touched):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the routed and the patched netlists\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        out.write("proc eco_net {block name} {\n  set net [$block findNet $name]\n"
                  "  if {$net eq \"NULL\"} {\n    set net [odb::dbNet_create $block $name]\n  }\n"
                  "  return $net\n}\n")
        out.write("proc eco_inst {block name} {\n  set inst [$block findInst $name]\n"
                  "  if {$inst eq \"NULL\"} {\n    utl::error FLW 950 \"ECO: no instance $name\"\n  }\n"
                  "  return $inst\n}\n")
        out.write("proc eco_pin {inst pin net} {\n  set iterm [$inst findITerm $pin]\n"
                  "  if {$iterm eq \"NULL\"} {\n    utl::error FLW 951 \"ECO: no pin $pin\"\n  }\n"
                  "  if {[$iterm getNet] ne \"NULL\"} {\n    $iterm disconnect\n  }\n"
                  "  $iterm connect $net\n}\n")
        out.write("\n# Touched nets lose their wires\nset eco_touched {}\n")
        for net in sorted(touched):
            if net in database.nets:
                out.write(f"lappend eco_touched {tcl_name(net)}\n")
        out.write("\n# New cells\n")
        for inst in sorted(edit.added):
            x, y = position[inst]
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {edit.added[inst]}] {tcl_name(inst)}]\n")
            out.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
        out.write("\n# New clock leaves\n")
        for net in sorted(edit.clock_leaves):
            out.write(f"[eco_net $block {tcl_name(net)}] setSigType CLOCK\n")
        out.write("\n# Connections\n")
        for inst in sorted(edit.pins):
            if inst in edit.removed:
                continue
            old = database.pins.get(inst, {})
            for pin, net in sorted(edit.pins[inst].items()):
                if old.get(pin) != net:
                    out.write(f"eco_pin [eco_inst $block {tcl_name(inst)}] {pin} [eco_net $block {tcl_name(net)}]\n")
        out.write("\n# Swept and removed cells\n")
        for inst in sorted(edit.removed):
            out.write(f"odb::dbInst_destroy [eco_inst $block {tcl_name(inst)}]\n")
        out.write("\n# Nets left without pins\n")
        for net in sorted(removed_nets):
            out.write(f"set net [$block findNet {tcl_name(net)}]\n"
                      "if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                      "  odb::dbNet_destroy $net\n}\n")


def write_frozen(path, removed, registers, database):
    """The frozen table of the sign-off configuration, with the patch's removals."""
    kept = {database.registers[register] for register in registers}
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the patch of release 1.1 (make eco-patch)\n")
        out.write("[frozen]\n")
        out.write('start  = "build/flow/results/ihp-sg13g2/dabchick_enc/eco_1_1/6_start.odb"\n')
        out.write('keep   = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        out.write("except = [\n")
        for inst in removed:
            out.write(f"  '{inst}',\n")
        out.write("]\n")
        out.write(f'reason = "the patch removes {len(removed)} cells: the register that release 1.1 drops '
                  f'({len(kept)}), and the old logic cones and buffers that no register or port reads '
                  f'once the changed registers take their new cones ({len(removed) - len(kept)})"\n')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--frozen", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    trees = {name: {pin: compile_function(text) for pin, text in info["functions"].items()}
             for name, info in cells.items() if info["kind"] == "logic"}
    database = Netlist(args.database, cells)
    patched = Netlist(args.patched, cells)
    for netlist in (database, patched):
        unknown = sorted({info["master"] for info in netlist.insts.values()} - set(cells))
        unknown = [m for m in unknown if not m.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))]
        if unknown:
            fail(f"no Liberty for {unknown[:5]}")
    prover = Prover(database, patched, args.liberty[0], args.folder)
    patch = Patch(database, patched, cells, trees)

    # Registers
    patch.new_registers = set(patched.registers) - set(database.registers)
    removed_registers = sorted(set(database.registers) - set(patched.registers))
    changed, candidates = defaultdict(list), {}
    for register, inst in sorted(patched.registers.items()):
        if register in patch.new_registers:
            continue
        old_inst = database.registers[register]
        for pin, net in sorted(patched.pins[inst].items()):
            if pin in ("CLK", "Q", "Q_N") or pin_direction(cells, patched.insts[inst]["master"], pin) != "input":
                continue
            old_net = database.pins[old_inst].get(pin)
            if old_net is None or patch.new.of(net) != patch.old.of(old_net):
                changed[register].append(pin)
            else:
                candidates[f"o{len(candidates)}"] = (old_net, net, register, pin)

    # Macro inputs and outputs
    fixed = {}
    for inst, info in patched.insts.items():
        if patched.kind(inst) != "macro":
            continue
        if inst not in database.insts:
            fail(f"macro {inst} is not in the database")
        for pin, net in patched.pins[inst].items():
            if pin_direction(cells, info["master"], pin) == "input":
                fixed[f"o{len(candidates) + len(fixed)}"] = (database.pins[inst].get(pin), net, inst, pin)
    for name, (net, io) in sorted(patched.bterms.items()):
        if io == "OUTPUT" and net and not name.startswith(UNSCANNED):
            fixed[f"o{len(candidates) + len(fixed)}"] = (database.bterms[name][0], net, "PORT", name)
    for name, (old_net, net, owner, pin) in fixed.items():
        if old_net is None or patch.new.of(net) != patch.old.of(old_net):
            fail(f"{owner}/{pin} changes function, which the patch cannot follow")
    pairs = {name: entry[:2] for name, entry in {**candidates, **fixed}.items()}
    for name in sorted(prover.prove(pairs)):
        old_net, net, owner, pin = {**candidates, **fixed}[name]
        if owner == "PORT" or name in fixed:
            fail(f"{owner}/{pin} changes function, which the patch cannot follow")
        changed[owner].append(pin)

    # Cones, until every reused net and constant is proved
    patch.index_database()
    while True:
        patch.start()
        endpoints = []
        for register, pins in sorted(changed.items()):
            inst = patched.registers[register]
            for pin in pins:
                endpoints.append((database.registers[register], pin, patch.build(patched.pins[inst][pin])))
        flops = {}
        for register in sorted(patch.new_registers):
            inst = patched.registers[register]
            master = patched.insts[inst]["master"]
            if master not in SCAN_MASTERS:
                fail(f"no scan cell for {master} of {inst}")
            pins = {}
            for pin, net in sorted(patched.pins[inst].items()):
                if pin in ("Q", "Q_N"):
                    pins[pin] = PREFIX + "q_" + clean(register)
                elif pin != "CLK" and pin_direction(cells, master, pin) == "input":
                    pins[pin] = patch.build(net)
            flops[inst] = {"master": SCAN_MASTERS[master], "register": register,
                                               "pins": pins, "clock": patched.pins[inst]["CLK"]}
        checks = {}
        for net, found in sorted(patch.reused.items()):
            checks[f"o{len(checks)}"] = (found, net)
        for net, value in sorted(patch.constants.items()):
            checks[f"o{len(checks)}"] = (value, net)
        failed = prover.prove(checks)
        if not failed:
            break
        for name in failed:
            found, net = checks[name]
            patch.rejected.add(("CONST", net) if isinstance(found, int) else (found, net))

    print(f"eco_patch: registers {len(patch.new_registers)} new, {len(changed)} changed, "
          f"{len(removed_registers)} removed")
    for register, pins in sorted(changed.items()):
        print(f"eco_patch: changed {register} ({', '.join(sorted(pins))})")
    for register in removed_registers:
        print(f"eco_patch: removed {register}")
    print(f"eco_patch: {len(patch.logic)} logic cells copied, {len(patch.reused)} nets reused, "
          f"{len(patch.constants)} constants, {len(patch.rejected)} matches rejected by proof")

    # Edit
    edit = Edit(database, cells)
    for name, info in sorted(patch.logic.items()):
        edit.add(name, info["master"], info["pins"])
    for inst, pin, net in endpoints:
        edit.connect(inst, pin, net)
    chains, chain_clock = read_chains(args.chains)
    chain_of = {entry[2]: chain for chain, entries in chains.items() for entry in entries}

    # Removed registers leave their chains
    for register in removed_registers:
        inst = database.registers[register]
        chain = chain_of.get(inst)
        if chain is None:
            fail(f"removed register {inst} is on no chain")
        entries = chains[chain]
        index = [entry[2] for entry in entries].index(inst)
        previous = edit.pins[inst]["SCD"]
        if index + 1 < len(entries):
            edit.connect(entries[index + 1][2], "SCD", previous)
        else:
            buffer, pin = chain_tail(edit, database, chain)
            edit.connect(buffer, pin, previous)
        del entries[index]
        edit.remove(inst)

    # New flops, their clocks and scan enables
    for name, info in sorted(flops.items()):
        edit.add(name, info["master"], {pin: net for pin, net in info["pins"].items()})
    position = targets(edit, database)
    references = defaultdict(list)
    for register, inst in patched.registers.items():
        if register not in patch.new_registers:
            old_inst = database.registers[register]
            references[patched.pins[inst]["CLK"]].append(old_inst)
    location = {inst: (info["x"], info["y"]) for inst, info in database.insts.items()}
    reference_of = {}
    for name, info in sorted(flops.items()):
        if not references[info["clock"]]:
            fail(f"no register shares the clock {info['clock']} of {name}")
        nearest = min(references[info["clock"]], key=lambda inst: (distance(location[inst], position[name]), inst))
        reference_of[name] = nearest
        edit.connect(name, "CLK", database.pins[nearest]["CLK"])
        edit.connect(name, "SCE", database.pins[nearest]["SCE"])

    # New flops go to the end of a chain of their clock, first stages ahead of their second
    groups = defaultdict(list)
    for name in sorted(flops):
        chain = chain_of.get(reference_of[name])
        groups[chain_clock[chain]].append(name)
    appended = {}
    for clock, names in sorted(groups.items()):
        centre = mean([position[name] for name in names])
        options = [chain for chain, entry_clock in chain_clock.items() if entry_clock == clock]
        def tail_place(chain):
            last = chains[chain][-1][2]
            return location[last]
        chain = min(options, key=lambda option: (distance(tail_place(option), centre), option))
        first_of = {}
        for name in names:
            data = flops[name]["pins"].get("D")
            for other in names:
                if data == flops[other]["pins"]["Q"]:
                    first_of[name] = other
        units = [name for name in names if name not in first_of.values()]
        final, here = [], tail_place(chain)
        while units:
            unit = min(units, key=lambda name: (distance(position[name], here), name))
            units.remove(unit)
            final.extend([first_of[unit], unit] if unit in first_of else [unit])
            here = position[unit]
        buffer, pin = chain_tail(edit, database, chain)
        previous = edit.pins[buffer][pin]
        for name in final:
            edit.connect(name, "SCD", previous)
            previous = flops[name]["pins"]["Q"]
        edit.connect(buffer, pin, previous)
        for name in final:
            chains[chain].append([clock, "rise", name])
        appended[chain] = final

    # Sweep, and new loads spread over the buffer trees
    swept = edit.sweep(set())
    position = targets(edit, database)
    reused_cells = reuse(edit, database, position, patch.logic)
    position = targets(edit, database)
    kept_inputs = sum(1 for gate, inst in reused_cells.items() for pin, net in edit.pins[inst].items()
                      if database.pins[inst].get(pin) == net and edit.direction(inst, pin) == "input")
    print(f"eco_patch: {len(reused_cells)} copied gates take swept cells of their master, "
          f"{kept_inputs} of their inputs on the nets that they had")
    clock_nets = {name: sorted({database.pins[inst]["CLK"] for inst in references[info["clock"]]})
                  for name, info in flops.items()}
    spread_count = spread(edit, database, position, clock_nets)
    position = targets(edit, database)
    print(f"eco_patch: {spread_count} new loads moved to nearer nets of their buffer trees")

    # Nets
    live = set()
    for inst, pins in edit.pins.items():
        if inst not in edit.removed:
            live.update(pins.values())
    removed_nets = sorted(net for net in edit.touched if net in database.nets and net not in live
                          and not database.bterms_of(net))
    new_nets = sorted(net for net in live if net not in database.nets)
    # A kept net is touched when its pins differ from the start's.
    def pin_sets(pins, removed):
        table = defaultdict(set)
        for inst, connections in pins.items():
            if inst not in removed:
                for pin, net in connections.items():
                    table[net].add((inst, pin))
        return table
    start_pins, final_pins = pin_sets(database.pins, set()), pin_sets(edit.pins, edit.removed)
    touched = sorted(net for net in edit.touched if net in database.nets and net in live
                     and database.nets[net] in ("SIGNAL", "CLOCK") and start_pins[net] != final_pins[net])

    write_tcl(args.tcl, edit, database, position, new_nets, removed_nets, touched)
    with open(args.chains_out, "w") as out:
        out.write("# chain clock edge instance\n")
        for chain in sorted(chains):
            for clock, edge, inst in chains[chain]:
                out.write(f"{chain} {clock} {edge} {inst}\n")

    write_frozen(args.frozen, sorted(edit.removed), removed_registers, database)

    added_masters = defaultdict(int)
    for master in edit.added.values():
        added_masters[master] += 1
    summary = {
        "registers_new": len(patch.new_registers), "registers_changed": len(changed),
        "registers_removed": len(removed_registers), "cells_added": len(edit.added),
        "cells_removed": len(edit.removed), "cells_swept": len(swept),
        "nets_new": len(new_nets), "nets_touched": len(touched), "nets_removed": len(removed_nets),
        "nets_reused": len(patch.reused), "cells_reused": len(reused_cells), "ties": edit.ties, "proof_runs": prover.runs,
        "matches_rejected": len(patch.rejected),
    }
    print("eco_patch: " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    json.dump({"summary": summary, "added": dict(sorted(added_masters.items())),
               "changed": {key: sorted(value) for key, value in sorted(changed.items())},
               "new_registers": sorted(patch.new_registers), "removed_registers": removed_registers,
               "swept": sorted(swept), "appended": appended,
               "reused_cells": dict(sorted(reused_cells.items())),
               "reused": dict(sorted(patch.reused.items())), "touched": touched},
              open(args.report, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
