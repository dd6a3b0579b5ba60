# =============================================================================
# dabchick_enc.toml    Sign-off configuration of the encoder macro
# =============================================================================

include = ["signoff/dabchick_enc.limits.toml", "signoff/dabchick_enc.common.toml"]
design  = "design.json"
patience = 4

# variant names a results folder of the flow. The routed database's ECO
# writes FLOW_VARIANT base to base_eco, and another run can be signed off
# with -D variant=NAME.
[vars]
variant = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/dabchick_enc/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dabchick_enc/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dabchick_enc/$variant/6_final.gds"

