#!/usr/bin/env python3
# ============================================================================
# scan_view.py    STIL chain view traced from the final netlist
# ============================================================================

import argparse
import collections
import re
import sys

from scan_shift_sim import plain, read_models, read_netlist

CHAINS = 8
CLOCKS = ("clk", "cfg_clk")
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
RESETS = ("rst_n", "cfg_rst_n")

# Shift waveform, offsets in ns within the 40 ns vector. scan_in changes
# 5 ns after the rising edge and scan_out is strobed 5 ns before it, inside
# the 10 ns budgets of the shift constraints. The vector starts just after
# the rising edge, so the clocks rest high between shift runs and a held
# clock never makes an edge.
PERIOD = 40.0
INPUT  = 0.0
FALL   = 15.0
RISE   = 35.0
STROBE = 30.0


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_ports(text):
    """Port bits of the top module in declaration order, with direction."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[:text.index("endmodule")]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,\\$\[\].]+?);", body, re.M):
        for name in names.split(","):
            name = plain(name.strip())
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))
    return ports


class Netlist:
    def __init__(self, instances, models):
        self.models = dict(models, assign={"ports": ["X", "A"], "outputs": ["X"], "buffer": True,
                                           "inverter": False, "flop": False})
        self.instances = {name: (cell, pins) for cell, name, pins in instances}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for cell, name, pins in instances:
            outputs = self.models[cell]["outputs"] if cell in self.models else []
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.driver[net] = (cell, name, pin)
                else:
                    self.loads[net].append((cell, name, pin))

    def passes(self, cell):
        model = self.models.get(cell, {})
        return model.get("buffer") or model.get("inverter")

    def scan_loads(self, net, inverted=False, depth=0):
        """Scan data pins behind buffers and inverters, with inversion."""
        found = []
        for cell, name, pin in self.loads.get(net, []):
            if self.passes(cell) and depth < 64:
                output = self.instances[name][1][self.models[cell]["outputs"][0]]
                if output is not None:
                    found += self.scan_loads(output, inverted ^ self.models[cell]["inverter"], depth + 1)
            elif pin == "SCD":
                found.append((name, inverted))
        return found

    def reaches(self, net, port, inverted=False, depth=0):
        """Inversion on the way from net to port, or None."""
        if net == port:
            return inverted
        for cell, name, pin in self.loads.get(net, []):
            if self.passes(cell) and depth < 64:
                output = self.instances[name][1][self.models[cell]["outputs"][0]]
                if output is not None:
                    found = self.reaches(output, port, inverted ^ self.models[cell]["inverter"], depth + 1)
                    if found is not None:
                        return found
        return None

    def clock_of(self, net):
        """Clock port and edge that reach a clock pin, through buffers,
        inverters and clock gates."""
        inverted = False
        for depth in range(256):
            if net in CLOCKS:
                return net, "fall" if inverted else "rise"
            if net not in self.driver:
                return None, f"undriven net {net}"
            cell, name, pin = self.driver[net]
            pins = self.instances[name][1]
            if cell in CLOCK_GATES:
                net = pins[CLOCK_GATES[cell][0]]
            elif self.passes(cell):
                inverted ^= self.models[cell]["inverter"]
                net = pins["A"]
            else:
                return None, f"{cell} {name} drives the clock net {net}"
        return None, "clock path deeper than 256 cells"


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    """Every chain from scan_in[k] through the SCD pins to scan_out[k]."""
    chains, problems = {}, []
    for chain in range(CHAINS):
        net, cells = f"scan_in[{chain}]", []
        while True:
            found = netlist.scan_loads(net)
            if not found:
                break
            if len(found) > 1:
                problems.append(f"chain {chain} link {len(cells)}: {net} reaches {len(found)} scan inputs "
                                f"({', '.join(name for name, inverted in found[:4])})")
                break
            name, inverted = found[0]
            if inverted:
                problems.append(f"chain {chain} link {len(cells)}: {net} reaches {name} inverted")
            if any(name == cell for cell, clock, edge in cells) or len(cells) > 100000:
                problems.append(f"chain {chain} loops at {name}")
                break
            cell, pins = netlist.instances[name]
            clock, edge = netlist.clock_of(pins.get("CLK"))
            if clock is None:
                problems.append(f"chain {chain} cell {name}: {edge}")
            cells.append((name, clock, edge))
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q net")
                break
        inverted = netlist.reaches(net, f"scan_out[{chain}]")
        if inverted is None:
            problems.append(f"chain {chain}: last net {net} does not reach scan_out[{chain}]")
        elif inverted:
            problems.append(f"chain {chain}: scan_out[{chain}] is inverted")
        if not cells:
            problems.append(f"chain {chain}: scan_in[{chain}] reaches no scan input")
        chains[chain] = cells

    stitched = {name for cells in chains.values() for name, clock, edge in cells}
    for name, (cell, pins) in netlist.instances.items():
        model = netlist.models.get(cell, {})
        if model.get("flop") and "SCD" in model["ports"] and name not in stitched:
            problems.append(f"scan flop {name} is on no chain")
    return chains, problems


def read_chain_list(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit():
            raise SystemExit(f"SCAN VIEW FAIL: {path} line {number} is not 'chain clock edge instance'")
        chain, clock, edge, name = fields
        chains[int(chain)].append((name.replace("\\", ""), clock, edge))
    return chains


def compare(traced, listed):
    problems = []
    for chain in sorted(set(traced) | set(listed)):
        ours, theirs = traced.get(chain, []), listed.get(chain, [])
        if len(ours) != len(theirs):
            problems.append(f"chain {chain}: {len(ours)} cells traced, {len(theirs)} in the chain list")
        for index, (a, b) in enumerate(zip(ours, theirs)):
            if a != b:
                problems.append(f"chain {chain} cell {index}: traced {' '.join(map(str, a))}, "
                                f"chain list {' '.join(b)}")
                break
    return problems


# ----------------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------------

def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def write_stil(path, source, ports, chains):
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_in = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    scan_out = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    controls = ["rst_n", "cfg_rst_n", "test_mode", "scan_en"]
    held = [name for name in inputs if name not in CLOCKS and name not in scan_in and name not in controls]

    def group(names):
        return "'" + " + ".join(quoted(name) for name in names) + "'"

    def values(**settings):
        return " ".join(f"{quoted(name)} = {value};" for name, value in settings.items())

    held_low = f'"_held" = {"0" * len(held)};'
    lines = []
    add = lines.append
    add('STIL 1.0;')
    add('')
    add('Header {')
    add('   Title "dabchick_enc scan chains";')
    add(f'   Source "{source}";')
    add('   Ann {* Written by scripts/scan_view.py from the final netlist. Cell names are the')
    add('          flat instance names of the netlist without the escape character. *}')
    add('}')
    add('')

    # Signals
    add('Signals {')
    for name, direction in ports:
        kind = "In" if direction == "input" else "Out"
        extra = ""
        if name in scan_in:
            extra = " { ScanIn; }"
        elif name in scan_out:
            extra = " { ScanOut; }"
        add(f'   {quoted(name)} {kind};{extra}')
    add('}')
    add('')
    add('SignalGroups {')
    add(f'   "_pi" = {group(inputs)};')
    add(f'   "_po" = {group(outputs)};')
    add(f'   "_clocks" = {group(list(CLOCKS))};')
    add(f'   "_in" = {group([name for name in inputs if name not in CLOCKS])};')
    add(f'   "_si" = {group(scan_in)} {{ ScanIn; }}')
    add(f'   "_so" = {group(scan_out)} {{ ScanOut; }}')
    add(f'   "_held" = {group(held)};')
    add(f'   "_out" = {group([name for name in outputs if name not in scan_out])};')
    add('}')
    add('')

    # Timing
    add('Timing {')
    add('   WaveformTable "_shift" {')
    add(f"      Period '{PERIOD:g}ns';")
    add('      Waveforms {')
    add(f"         \"_clocks\" {{ 1P {{ '0ns' U/U; '{FALL:g}ns' U/D; '{RISE:g}ns' U/U; }} }}")
    add(f"         \"_in\" {{ 01 {{ '{INPUT:g}ns' D/U; }} }}")
    add(f"         \"_po\" {{ LHX {{ '0ns' X; '{STROBE:g}ns' L/H/X; '{STROBE + 1:g}ns' X; }} }}")
    add('      }')
    add('   }')
    add('}')
    add('')

    # Chains
    add('ScanStructures {')
    for chain in range(CHAINS):
        cells = chains[chain]
        clock = cells[0][1]
        falling = sum(edge == "fall" for name, cell_clock, edge in cells)
        add(f'   ScanChain "chain{chain}" {{')
        add(f'      ScanLength {len(cells)};')
        add(f'      ScanIn "scan_in[{chain}]";')
        add(f'      ScanOut "scan_out[{chain}]";')
        add('      ScanEnable "scan_en";')
        add(f'      ScanMasterClock "{clock}";')
        add(f'      Ann {{* clock {clock}, {falling} falling-edge cells first, '
            f'{len(cells) - falling} rising-edge cells *}}')
        add('      ScanCells')
        for name, cell_clock, edge in cells:
            add(f'         {quoted(name)}  // {cell_clock} {edge}')
        add('      ;')
        add('   }')
    add('}')
    add('')

    # Test setup
    # Both resets are held low for four cycles of each clock in mode func
    # before test_mode and scan_en rise, so that the bypass switches while
    # the synchronizer outputs are low. The resets are then released with
    # the clocks at rest and stay high for the whole shift.
    add('MacroDefs {')
    add('   "test_setup" {')
    add('      W "_shift";')
    add('      Loop 4 {')
    add(f'         V {{ "_clocks" = PP; {values(rst_n=0, cfg_rst_n=0, test_mode=0, scan_en=0)} '
        f'{held_low} "_si" = 00000000; "_po" = {"X" * len(outputs)}; }}')
    add('      }')
    add(f'      V {{ "_clocks" = 11; {values(rst_n=0, cfg_rst_n=0, test_mode=1, scan_en=1)} '
        f'{held_low} "_si" = 00000000; "_po" = {"X" * len(outputs)}; }}')
    add(f'      V {{ "_clocks" = 11; {values(rst_n=1, cfg_rst_n=1, test_mode=1, scan_en=1)} '
        f'{held_low} "_si" = 00000000; "_po" = {"X" * len(outputs)}; }}')
    add('   }')
    add('}')
    add('')
    add('Procedures {')
    add('   "load_unload" {')
    add('      W "_shift";')
    add(f'      V {{ "_clocks" = 11; {values(rst_n=1, cfg_rst_n=1, test_mode=1, scan_en=1)} '
        f'{held_low} "_si" = 00000000; "_po" = {"X" * len(outputs)}; }}')
    add('      Shift {')
    add(f'         V {{ "_clocks" = PP; "_si" = ########; "_so" = ########; '
        f'"_out" = {"X" * (len(outputs) - CHAINS)}; }}')
    add('      }')
    add('   }')
    add('}')
    open(path, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a netlist as a STIL view.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the flow, for the cross-check")
    parser.add_argument("--models", required=True, help="the kit's standard cell Verilog models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    ports = read_ports(text)
    names = {name for name, direction in ports}
    missing = [name for name in list(CLOCKS) + list(RESETS) + ["scan_en", "test_mode"]
               + [f"scan_in[{k}]" for k in range(CHAINS)] + [f"scan_out[{k}]" for k in range(CHAINS)]
               if name not in names]
    netlist = Netlist(read_netlist(text), read_models(arguments.models))
    traced, problems = trace_chains(netlist)
    problems = [f"port {name} is missing" for name in missing] + problems
    problems += compare(traced, read_chain_list(arguments.chains))
    for chain in range(CHAINS):
        clocks = {clock for name, clock, edge in traced[chain]}
        if len(clocks) != 1:
            problems.append(f"chain {chain} has the clocks {sorted(map(str, clocks))}")
        edges = [edge for name, clock, edge in traced[chain]]
        if edges != sorted(edges):
            problems.append(f"chain {chain} has a rising-edge cell ahead of a falling-edge cell")

    for chain in range(CHAINS):
        cells = traced[chain]
        falling = sum(edge == "fall" for name, clock, edge in cells)
        clock = cells[0][1] if cells else "none"
        print(f"chain {chain}: {clock}, {len(cells)} cells, {falling} falling")
    for problem in problems[:20]:
        print("SCAN VIEW", problem)
    if problems:
        print(f"SCAN VIEW FAIL: {len(problems)} problems, no view written")
        return 1
    write_stil(arguments.out, arguments.netlist.split("/")[-1], ports, traced)
    print(f"SCAN VIEW PASS: {sum(map(len, traced.values()))} cells on {CHAINS} chains, "
          f"equal to the chain list, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
