# ============================================================================
# ci.mk    Continuous-integration target
# ============================================================================

SIGNOFF_CONFIG := signoff/dabchick_enc.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage
CI_DATABASE     = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci signoff-function ci-sim ci-x-check ci-formal ci-floorplan ci-early ci-antenna

# Function checks of the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/function -j 8

# Floorplan targets on the globally placed database
ci-floorplan: flow-ci
	$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(CI_DATABASE)

# Constraints and taps on the same database
ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DATABASE) --out $(BUILD)/signoff/early -j 8

# The four-state check on the RTL, and once on its bad input
ci-x-check: x-check bad-x-check

# The induction proof of the row_lift feed mutant, and its two bad inputs
ci-formal: formal formal-bad

# The bench with its monitor of the coefficient buffers, and its probes
ci-sim: sim sim-probes

# The strict antenna deck on its bad input, a GDS of two cells
ci-antenna: bad-antenna-gds-check

ci: model-test signoff-function signoff-function-1-1 ci-sim ci-x-check ci-formal flow-ci ci-floorplan ci-early \
    ci-antenna
