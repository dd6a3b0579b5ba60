#!/usr/bin/env python3
# ============================================================================
# eco_proof_bad.py    The ECO patch's equivalence proof on a bad input
# ============================================================================
#
# The patch reuses a database net for a patched net only when Yosys proves
# the two equal (flow/eco_patch.py, class Prover). This runs that proof on
# two small netlists of tests/cases: the database's a AND b and
# (a AND b) XOR c, and the patch's NOT(a NAND b), a OR b and
# (a AND b) XNOR c. The first pair is equal and must be proved; the other
# two differ and must both be reported unproven. Any other outcome fails.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_patch  # noqa: E402

liberty, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
cells = eco_patch.read_liberty([liberty])
database = eco_patch.Netlist("tests/cases/eco_proof_start.tsv", cells)
patched = eco_patch.Netlist("tests/cases/eco_proof_patched.tsv", cells)
prover = eco_patch.Prover(database, patched, liberty, folder)
unproven = prover.prove({"o0": ("n_and", "p_and"), "o1": ("n_and", "p_or"), "o2": ("n_sum", "p_sum")})
if unproven != {"o1", "o2"}:
    print(f"ECO PROOF FAIL: unproven pairs {sorted(unproven)}, expected o1 and o2")
    sys.exit(1)
print("ECO PROOF PASS: the equal pair proved, both unequal pairs unproven")
