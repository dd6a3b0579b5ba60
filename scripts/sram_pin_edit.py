#!/usr/bin/env python3
# ============================================================================
# sram_pin_edit.py    Netlist copy with one SRAM pin changed
# ============================================================================

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of an instance statement, by its plain name."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not match:
        return None
    return match.start(), text.index(");", match.end()) + 2


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance changed.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--net", help="connect the pin to this net")
    action.add_argument("--flip-tie", action="store_true", help="swap the tie cell on the pin's net")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    span = instance_span(text, arguments.instance)
    if span is None:
        print(f"SRAM PIN EDIT FAIL: no instance {arguments.instance}")
        return 1
    statement = text[span[0]:span[1]]
    pin = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(arguments.pin), statement)
    if pin is None:
        print(f"SRAM PIN EDIT FAIL: {arguments.instance} has no pin {arguments.pin}")
        return 1

    # Rewire
    if arguments.net:
        net = arguments.net if re.fullmatch(r"\w+", arguments.net) else f"\\{arguments.net} "
        statement = statement[:pin.start(1)] + net + statement[pin.end(1):]
        text = text[:span[0]] + statement + text[span[1]:]
        print(f"{arguments.instance}.{arguments.pin}: {pin.group(1).strip()} replaced by {net.strip()}")

    # Flip the tie
    else:
        net = pin.group(1).strip()
        ties = list(re.finditer(r"\bsg13g2_tie(hi|lo)(\s+\S+\s*\(\s*)\.L_(HI|LO)\(\s*%s\s*\)" % re.escape(net), text))
        if len(ties) != 1:
            print(f"SRAM PIN EDIT FAIL: {len(ties)} tie cells drive {net}")
            return 1
        tie = ties[0]
        level = {"hi": "lo", "lo": "hi"}[tie.group(1)]
        text = (text[:tie.start()] + f"sg13g2_tie{level}{tie.group(2)}.L_{level.upper()}({net})"
                + text[tie.end():])
        print(f"{arguments.instance}.{arguments.pin}: net {net} now tied {level}")

    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
