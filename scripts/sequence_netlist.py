#!/usr/bin/env python3
# ============================================================================
# sequence_netlist.py    Netlist copy with delayed flop outputs
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import delay_outputs, read_models


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with every flop output delayed.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's standard-cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-q", default="0.1")
    arguments = parser.parse_args()

    models = read_models(arguments.cells)
    text, count = delay_outputs(open(arguments.netlist).read(), models, arguments.clock_to_q)
    if count == 0:
        print(f"SEQUENCE FAIL: no flop output found in {arguments.netlist}")
        return 1
    open(arguments.output, "w").write(text)
    print(f"{count} flop outputs delayed by {arguments.clock_to_q} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
