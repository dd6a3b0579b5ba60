# ============================================================================
# selftest.mk    Each own check run once on a bad input
# ============================================================================

# Every own check must fail on an input that is wrong, with its own
# failure line. The target passes only when all four did; it fails if
# any check passed, or failed without the expected line.
#
#   scan-sim        chain order with the second flop of chain 3 left out
#   x-check         RTL copy whose flag_error reset loads an unknown
#   clock-check     the routed database against limits of 1.0, 0.05 and
#                   0.05 ns
#   check-floorplan the routed database with east_pix_data[0] moved 20 um
#                   away from its west partner

SELFTEST_DIR := $(CURDIR)/$(BUILD)/selftest

.PHONY: own-checks-bad

own-checks-bad: eco
	@set -u; mkdir -p $(SELFTEST_DIR); missed=""; \
	expect_fail() { \
	  name=$$1; line=$$2; shift 2; \
	  if "$$@" > $(SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "MISS  $$name passed on its bad input"; missed="$$missed $$name"; \
	  elif ! grep -q -- "$$line" $(SELFTEST_DIR)/$$name.log; then \
	    echo "MISS  $$name failed without '$$line'"; tail -5 $(SELFTEST_DIR)/$$name.log; \
	    missed="$$missed $$name"; \
	  else \
	    echo "ok    $$name failed on its bad input: $$(grep -m 1 -- "$$line" $(SELFTEST_DIR)/$$name.log)"; \
	  fi; \
	}; \
	awk '$$1 == 3 && ++n == 2 { next } { print }' $(ECO_RESULTS)/scan_chains.txt \
	  > $(SELFTEST_DIR)/scan_chains_short.txt; \
	expect_fail scan-sim "LINK chain 3" \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(SIGNOFF_NETLIST) \
	  SCAN_CHAINS=$(SELFTEST_DIR)/scan_chains_short.txt SCAN_SIM_WORK=$(SELFTEST_DIR)/scan_sim; \
	rm -rf $(SELFTEST_DIR)/rtl && cp -r rtl $(SELFTEST_DIR)/rtl; \
	sed -i "s/flag_error     <= 1'b0;/flag_error     <= 1'bx;/" $(SELFTEST_DIR)/rtl/tile_sequencer.sv; \
	if cmp -s rtl/tile_sequencer.sv $(SELFTEST_DIR)/rtl/tile_sequencer.sv; then \
	  echo "MISS  x-check: the RTL copy is unchanged"; missed="$$missed x-check-input"; \
	fi; \
	expect_fail x-check "X CHECK: flag_error is x" \
	  $(MAKE) --no-print-directory x-check X_CHECK_RTL=$(SELFTEST_DIR)/rtl \
	  X_CHECK_DIR=$(SELFTEST_DIR)/x_check; \
	expect_fail clock-check "CLOCK CHECK FAIL" \
	  $(MAKE) --no-print-directory clock-check CLOCK_INSERTION_MAX=1.0 CLOCK_SKEW_MAX=0.05 \
	  CLOCK_PORT_WINDOW=0.05 CLOCK_LOG_STEM=clock_check_bad; \
	FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb MOVE_PIN="east_pix_data[0]" MOVE_UM=20 \
	  MOVE_OUTPUT=$(SELFTEST_DIR)/moved_pin.odb \
	  openroad -threads 1 -no_init -no_splash -exit flow/move_pin.tcl > $(SELFTEST_DIR)/move_pin.log 2>&1 \
	  || { tail -5 $(SELFTEST_DIR)/move_pin.log; missed="$$missed move-pin"; }; \
	expect_fail check-floorplan "chain pair west_pix_data\[0\] differs in offset" \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(SELFTEST_DIR)/moved_pin.odb \
	  CHECK_LOG_STEM=check_floorplan_bad; \
	if [ -n "$$missed" ]; then echo "OWN CHECKS BAD-INPUT FAIL:$$missed"; exit 1; fi; \
	echo "OWN CHECKS BAD-INPUT PASS: every own check failed on its bad input"
