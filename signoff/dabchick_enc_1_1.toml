# =============================================================================
# dabchick_enc_1_1.toml    Sign-off configuration of release 1.1
# =============================================================================

# Release 1.1 is a functional ECO on the routed database of release 1.0.1.
# make eco-source writes the design description of the patched sources,
# whose paths start at the project's root.
include  = ["signoff/dabchick_enc.limits.toml", "signoff/dabchick_enc.common.toml",
            "signoff/dabchick_enc_1_1.frozen.toml"]
name     = "dabchick_enc-1_1"
design   = "build/eco/design_1_1.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dabchick_enc/eco_1_1/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dabchick_enc/eco_1_1/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dabchick_enc/eco_1_1/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The start is a copy of release 1.0.1's routed database. The netlist and
# the clock tree take the patch, and ports, pins, pin order, outline and
# placement are kept. The frozen table, generated with the patch, names
# each cell that the patch removes. Fill cells give way to new cells and
# the frozen check leaves them out.

[[rebuilt]]
committed = "signoff/dabchick_enc_1_1.frozen.toml"
built     = "build/eco/work/frozen_1_1.toml"

# -----------------------------------------------------------------------------
# Goals of the patch
# -----------------------------------------------------------------------------

# Set from the patch of the synthesized 1.1 netlist before its first layout
# run: 200 cells (152 copied gates, 42 scan flops, 6 tie cells), 82 cells
# swept or removed, 117 old nets with changed pins and 200 new nets. The
# repair may add buffers on the patch's nets (30% allowed) and size the
# old cells on them. Each new or removed cell opens or closes at most four
# fill cells, and a new cell covers at most three.
[[goal]]
figure = "cells_added"
max    = 1400

[[goal]]
figure = "cells_removed"
max    = 700

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 400

# -----------------------------------------------------------------------------
# Crossings of release 1.1
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.error_cause"]
reason = "each cause bit crosses to cfg_clk through its own sync_2ff g_error_sync[e].u_error_sync, reset by the core reset as it reaches cfg_clk"
