#!/usr/bin/env python3
# ============================================================================
# sram_tie_check.py    Tied pins of the seven SRAM macros
# ============================================================================

import argparse
import os
import re
import sys

from scan_shift_sim import read_models, read_netlist

# ----------------------------------------------------------------------------
# Expected ties
# ----------------------------------------------------------------------------

MACROS = {
    "u_slice_y.u_coef_ram.u_macro":   "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "u_slice_co.u_coef_ram.u_macro":  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "u_slice_cg.u_coef_ram.u_macro":  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "u_slice_y.u_resid_ram.u_macro":  "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_slice_co.u_resid_ram.u_macro": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_slice_cg.u_resid_ram.u_macro": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_code_fifo.u_ram.u_macro":      "RM_IHPSG13_2P_256x32_c2_bm_bist",
}

# Every bit of a bus pin takes the value given.
PORT_TIES = {
    "DLY":       (1, "kit datasheet: delay setting, tie to 1 (mandatory on the two-port macro); "
                     "specification, memory wrappers"),
    "BIST_EN":   (0, "kit model: at 1 the clock, address, data, mask and enables switch to the BIST "
                     "pins; test access uses the functional port (SRAM test port)"),
    "BIST_CLK":  (0, "BIST clock unused, held low so that it makes no edge"),
    "BIST_MEN":  (0, "kit datasheet operation table: BIST memory enable 0 is no operation"),
    "BIST_WEN":  (0, "BIST write enable inactive, BIST pins tied inactive (memory wrappers)"),
    "BIST_REN":  (0, "BIST read enable inactive, BIST pins tied inactive (memory wrappers)"),
    "BIST_ADDR": (0, "unused BIST address, BIST pins tied inactive (memory wrappers)"),
    "BIST_DIN":  (0, "unused BIST write data, BIST pins tied inactive (memory wrappers)"),
    "BIST_BM":   (0, "unused BIST bit mask, BIST pins tied inactive (memory wrappers)"),
}

FIFO_TIES = {
    "A_REN": (0, "port A is the FIFO write port (sram_256x32_2p); a read enable would make "
                 "its writes write-through"),
    "A_BM":  (1, "the code FIFO writes whole words (SRAM test port: writes ignore the mask)"),
    "B_WEN": (0, "port B is the FIFO read port; a write enable would write B_DIN at the read address"),
    "B_DIN": (0, "no write data on the read port"),
    "B_BM":  (1, "no writes on the read port, mask tied as on port A"),
}


# The residual wrappers keep a mask register, which synthesis replaces by
# ties since every residual write sets the whole mask.
RESIDUAL_TIES = {
    "A_BM": (1, "residual buffers write whole words (SRAM test port: writes ignore the mask)"),
}


def expected_ties(cell):
    ports = "AB" if "_2P_" in cell else "A"
    table = {f"{port}_{pin}": entry for port in ports for pin, entry in PORT_TIES.items()}
    if "_2P_" in cell:
        table.update(FIFO_TIES)
    if "_512x64_" in cell:
        table.update(RESIDUAL_TIES)
    return table


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def port_widths(path, cell):
    """Input pins of a kit SRAM model with their widths."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(cell), text, re.S)
    if not module:
        return None
    widths = {}
    for msb, lsb, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1), re.M):
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def bits(expression, width):
    """Nets of a pin expression, LSB first."""
    if expression is None:
        return None
    if expression.startswith("{") and expression.endswith("}"):
        nets = expression[1:-1].split(",")
    else:
        nets = [expression]
    if len(nets) != width or any(not net for net in nets):
        return None
    return nets[::-1]


def tie_value(net, driver, instances, models):
    """Constant on a net from a tie cell, through buffers and inverters."""
    inverted = 0
    for depth in range(16):
        if net not in driver:
            return None, f"net {net} has no driver"
        cell, name = driver[net]
        if cell == "sg13g2_tiehi":
            return 1 ^ inverted, name
        if cell == "sg13g2_tielo":
            return 0 ^ inverted, name
        model = models.get(cell, {})
        if not (model.get("buffer") or model.get("inverter")):
            return None, f"{cell} {name}"
        inverted ^= int(model["inverter"])
        net = instances[name][1].get("A")
    return None, "buffer chain deeper than 16"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the tied pins of every SRAM macro of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell models first, then the SRAM models")
    arguments = parser.parse_args()

    models = read_models(arguments.models[0])
    instances = {name: (cell, pins) for cell, name, pins in read_netlist(open(arguments.netlist).read())}
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin in models.get(cell, {}).get("outputs", []):
            if pins.get(pin):
                driver[pins[pin]] = (cell, name)

    problems, checked = [], 0
    found = {name: cell for name, (cell, pins) in instances.items() if cell.startswith("RM_IHPSG13_")}
    for name in sorted(set(found) - set(MACROS)):
        problems.append(f"{name}: SRAM macro {found[name]} not in the table")
    for name, cell in MACROS.items():
        if found.get(name) != cell:
            problems.append(f"{name}: {found.get(name, 'missing')}, expected {cell}")
            continue
        model = next((path for path in arguments.models[1:] if os.path.basename(path) == f"{cell}.v"), None)
        widths = port_widths(model, cell) if model else None
        if not widths:
            problems.append(f"{name}: no kit model of {cell}")
            continue
        table = expected_ties(cell)
        pins = instances[name][1]
        tied = 0
        for pin, width in sorted(widths.items()):
            nets = bits(pins.get(pin), width)
            if nets is None:
                problems.append(f"{name} {pin}: connection {pins.get(pin)} not read as {width} bits")
                continue
            for index, net in enumerate(nets):
                label = pin if width == 1 else f"{pin}[{index}]"
                value, source = tie_value(net, driver, instances, models)
                if pin in table:
                    expected, reason = table[pin]
                    if value is None:
                        problems.append(f"{name} {label} is not tied ({source}), expected {expected}: {reason}")
                    elif value != expected:
                        problems.append(f"{name} {label} is tied to {value} by {source}, expected {expected}: "
                                        f"{reason}")
                    else:
                        tied += 1
                elif value is not None:
                    problems.append(f"{name} {label} is tied to {value} by {source}, not in the table")
        missing = sorted(set(table) - set(widths))
        for pin in missing:
            problems.append(f"{name}: table pin {pin} is not a pin of {cell}")
        checked += 1
        print(f"{name:32s} {cell:34s} {tied:4d} tied bits as expected")

    for problem in problems[:40]:
        print("SRAM TIE FAIL:", problem)
    if problems or checked != len(MACROS):
        print(f"SRAM TIE CHECK FAIL: {len(problems)} problems")
        return 1
    print(f"SRAM TIE CHECK PASS: {checked} macros, every tied pin at its value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
