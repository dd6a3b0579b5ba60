# =============================================================================
# dabchick_enc.toml    Sign-off configuration of the encoder macro
# =============================================================================

include = "signoff/dabchick_enc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dabchick_enc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dabchick_enc/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dabchick_enc/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets in scan shift
# -----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, so that every port stays timed
# while the chains shift.
[[timing.port]]
name     = ["west_*"]
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["east_*"]
modes     = ["shift"]
output_ns = [0.0, 5.1]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["flag_*"]
modes     = ["shift"]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = ["mbist_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 5.1]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"
