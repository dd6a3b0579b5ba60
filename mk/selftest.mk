# ============================================================================
# selftest.mk    Each own check run once on a bad input
# ============================================================================

# Every own check must fail on an input that is wrong, with its own
# failure line (scripts/expect_fail.sh):
#
#   bad-scan-sim        chain view with two neighbouring cells of chain 2
#                       swapped, chain view with the second cell of chain 3
#                       left out, and a netlist copy with one SRAM enable
#                       driven from a chain flop without its scan_en gate
#   bad-x-check         RTL copy whose flag_error reset loads an unknown
#   bad-clock-check     the routed database against limits of 1.0, 0.05 and
#                       0.05 ns
#   bad-check-floorplan the routed database with east_pix_data[0] moved
#                       20 um away from its west partner
#   bad-pin-order       the placed database with mbist_bm[0] and
#                       mbist_bm[1] swapped against the published order
#   bad-views-check     timing models whose east_pix_valid delays at slow
#                       are 10% longer
#   bad-formal-mutant   the feed mutant of row_lift with (held_words != 2'd0)
#                       stuck at 1, which is not equivalent
#   bad-formal-start    row_lift started from a free input, not by the slice
#                       control
#   bad-abutment-check  the final GDS twice, overlapped by 2.5 um, overlapped
#                       by 1 um and 1 um apart (mk/abutment.mk)
#   bad-top-layer-check the final GDS with one TopMetal2 box added
#                       (mk/layers.mk)
#   bad-views-derate    the slow model filled without derates (mk/views.mk)
#   bad-views-percent   the slow model with one setup or hold entry 4% off
#                       flat, less than 5 ps (mk/views.mk)
#   bad-antenna-check   the LEF view without one pin's figures, and with
#                       one gate area changed (mk/views_antenna.mk)
#   bad-scan-view       a chain list with two cells of chain 5 swapped
#                       (mk/views_scan.mk)
#   bad-sram-tie-check  a netlist with one BIST enable tied high (mk/scan.mk)
#   bad-sequence-sim    the scan test left without its reset (mk/sequence.mk)
#   bad-antenna-gds-check  an inverter under a 20 x 20 um Metal2 plate whose
#                       diode joins only through Metal3 (mk/antenna_gds.mk)
#
# own-checks-bad runs those of OWN_CHECKS_BAD_RUN, all of them unless it is
# given, and fails if any check passed on its bad input or failed without
# the expected line.

SELFTEST_DIR := $(CURDIR)/$(BUILD)/selftest
EXPECT_FAIL   = scripts/expect_fail.sh

.PHONY: own-checks-bad bad-scan-sim bad-x-check bad-clock-check bad-check-floorplan bad-pin-order \
        bad-views-check bad-stage-repeat

# Three bad inputs, each with its own failure line: the chain view with the
# 11th and 12th cells of chain 2 swapped, the view with the second cell of
# chain 3 left out and its ScanLength one less, and a netlist copy whose
# Cg coefficient buffer takes A_MEN straight from its req_q flop, without
# the scan_en gate, so that shifting toggles the enable.
bad-scan-sim: eco
	mkdir -p $(SELFTEST_DIR)
	awk '/ScanChain "chain2"/ { chain = 1 } chain && /\/\/ / && ++cell == 11 { held = $$0; next } \
	  { print } chain && cell == 12 && held != "" { print held; held = ""; chain = 0 }' \
	  $(VIEWS_DIR)/dabchick_enc_scan.stil > $(SELFTEST_DIR)/scan_swapped.stil
	! cmp -s $(VIEWS_DIR)/dabchick_enc_scan.stil $(SELFTEST_DIR)/scan_swapped.stil
	awk '/ScanChain "chain3"/ { chain = 1 } chain && /ScanLength/ { sub(/[0-9]+/, $$2 - 1) } \
	  chain && /\/\/ / && ++cell == 2 { chain = 0; next } { print }' \
	  $(VIEWS_DIR)/dabchick_enc_scan.stil > $(SELFTEST_DIR)/scan_short.stil
	! cmp -s $(VIEWS_DIR)/dabchick_enc_scan.stil $(SELFTEST_DIR)/scan_short.stil
	$(PYTHON) scripts/sram_pin_edit.py --netlist $(SIGNOFF_NETLIST) --instance u_slice_cg.u_coef_ram.u_macro \
	  --pin A_MEN --net u_slice_cg.u_coef_ram.req_q --out $(SELFTEST_DIR)/sram_enable_ungated.v
	@failed=""; \
	$(EXPECT_FAIL) scan-sim "LINK chain 2 link 10:" $(SELFTEST_DIR)/scan_sim_swapped.log -- \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(SIGNOFF_NETLIST) \
	  SCAN_VIEW=$(SELFTEST_DIR)/scan_swapped.stil SCAN_SIM_WORK=$(SELFTEST_DIR)/scan_sim_swapped \
	  || failed=1; \
	$(EXPECT_FAIL) scan-sim "LINK chain 3 link 1:" $(SELFTEST_DIR)/scan_sim_short.log -- \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(SIGNOFF_NETLIST) \
	  SCAN_VIEW=$(SELFTEST_DIR)/scan_short.stil SCAN_SIM_WORK=$(SELFTEST_DIR)/scan_sim_short \
	  || failed=1; \
	$(EXPECT_FAIL) scan-sim "SRAM ENABLE FAIL: u_slice_cg.u_coef_ram.u_macro.A_MEN" \
	  $(SELFTEST_DIR)/scan_sim_sram_enable.log -- \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(SELFTEST_DIR)/sram_enable_ungated.v \
	  SCAN_VIEW=$(VIEWS_DIR)/dabchick_enc_scan.stil SCAN_SIM_WORK=$(SELFTEST_DIR)/scan_sim_sram_enable \
	  || failed=1; \
	[ -z "$$failed" ]

bad-x-check:
	mkdir -p $(SELFTEST_DIR)
	rm -rf $(SELFTEST_DIR)/rtl && cp -r rtl $(SELFTEST_DIR)/rtl
	sed -i "s/flag_error     <= 1'b0;/flag_error     <= 1'bx;/" $(SELFTEST_DIR)/rtl/tile_sequencer.sv
	! cmp -s rtl/tile_sequencer.sv $(SELFTEST_DIR)/rtl/tile_sequencer.sv
	$(EXPECT_FAIL) x-check "X CHECK: flag_error is x" $(SELFTEST_DIR)/x_check.log -- \
	  $(MAKE) --no-print-directory x-check X_CHECK_RTL=$(SELFTEST_DIR)/rtl \
	  X_CHECK_DIR=$(SELFTEST_DIR)/x_check

bad-clock-check: eco
	$(EXPECT_FAIL) clock-check "CLOCK CHECK FAIL" $(SELFTEST_DIR)/clock_check.log -- \
	  $(MAKE) --no-print-directory clock-check CLOCK_INSERTION_MAX=1.0 CLOCK_SKEW_MAX=0.05 \
	  CLOCK_PORT_WINDOW=0.05 CLOCK_LOG_STEM=clock_check_bad

bad-check-floorplan: eco
	mkdir -p $(SELFTEST_DIR)
	FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb MOVE_PIN="east_pix_data[0]" MOVE_UM=20 \
	  MOVE_OUTPUT=$(SELFTEST_DIR)/moved_pin.odb \
	  openroad -threads 1 -no_init -no_splash -exit flow/move_pin.tcl \
	  > $(SELFTEST_DIR)/move_pin.log 2>&1 || { tail -5 $(SELFTEST_DIR)/move_pin.log; exit 1; }
	$(EXPECT_FAIL) check-floorplan "chain pair west_pix_data[0] differs in offset" \
	  $(SELFTEST_DIR)/check_floorplan.log -- \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(SELFTEST_DIR)/moved_pin.odb \
	  CHECK_LOG_STEM=check_floorplan_bad

bad-pin-order: place
	mkdir -p $(SELFTEST_DIR)
	FLOW_DATABASE=$(FLOW_RESULTS)/3_place.odb SWAP_PINS="mbist_bm[0] mbist_bm[1]" \
	  SWAP_OUTPUT=$(SELFTEST_DIR)/swapped_pins.odb \
	  openroad -threads 1 -no_init -no_splash -exit flow/swap_pins.tcl \
	  > $(SELFTEST_DIR)/swap_pins.log 2>&1 || { tail -5 $(SELFTEST_DIR)/swap_pins.log; exit 1; }
	$(EXPECT_FAIL) check-floorplan "north pin mbist_bm[1] is not east of mbist_bm[0]" \
	  $(SELFTEST_DIR)/pin_order.log -- \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(SELFTEST_DIR)/swapped_pins.odb \
	  CHECK_LOG_STEM=check_floorplan_pin_order_bad

bad-views-check:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views $(VIEW_BETWEEN)
	mkdir -p $(SELFTEST_DIR)/views
	cp $(VIEWS_DIR)/dabchick_enc_*.lib $(SELFTEST_DIR)/views/
	$(PYTHON) scripts/skew_model.py $(VIEWS_DIR)/dabchick_enc_slow.lib \
	  $(SELFTEST_DIR)/views/dabchick_enc_slow.lib --pin east_pix_valid --scale 1.1
	$(EXPECT_FAIL) views-check "FAIL  east_pix_valid delay_max" $(SELFTEST_DIR)/views_check.log -- \
	  $(MAKE) --no-print-directory views-check VIEW_CHECK_LIB_DIR=$(SELFTEST_DIR)/views \
	  VIEWS_CHECK=$(SELFTEST_DIR)/views_check

# The resize stage from a copy of the tree with the old tie-cell loop,
# which removes cells in the order of their handles' addresses. Not part
# of own-checks-bad, for its run time.
bad-stage-repeat: $(FLOW_STAMPS)/global_place
	rm -rf $(SELFTEST_DIR)/repeat_tree && mkdir -p $(SELFTEST_DIR)/repeat_tree
	cp -r flow design.json rtl constraints scripts $(SELFTEST_DIR)/repeat_tree/
	sed -i 's/^foreach id \[lsort -integer \[dict keys $$freed_by_id\]\] {/foreach net [lsort -unique $$freed_nets] {/; /^  set net \[dict get $$freed_by_id $$id\]/d' $(SELFTEST_DIR)/repeat_tree/flow/scan_stitch.tcl
	! cmp -s flow/scan_stitch.tcl $(SELFTEST_DIR)/repeat_tree/flow/scan_stitch.tcl
	cd $(SELFTEST_DIR)/repeat_tree && $(CURDIR)/$(EXPECT_FAIL) stage-repeat "STAGE REPEAT FAIL" \
	  $(SELFTEST_DIR)/stage_repeat.log -- env STAGE_PADDING="0 16 48" \
	  scripts/stage_repeat.sh $(FLOW_RESULTS) 3_4_place_resized $(SELFTEST_DIR)/stage_repeat $(FLOW_CORES)

# Other make files add their own bad-input targets to OWN_CHECKS_BAD, each
# run as bad-NAME.
OWN_CHECKS_BAD += scan-sim x-check clock-check check-floorplan pin-order views-check \
                  formal-mutant formal-start abutment-check top-layer-check

OWN_CHECKS_BAD_RUN ?= $(OWN_CHECKS_BAD)

own-checks-bad: eco
	@missed=""; \
	for check in $(OWN_CHECKS_BAD_RUN); do \
	  $(MAKE) --no-print-directory -s bad-$$check || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "OWN CHECKS BAD-INPUT FAIL:$$missed"; exit 1; fi; \
	echo "OWN CHECKS BAD-INPUT PASS: each of these failed on its bad input: $(strip $(OWN_CHECKS_BAD_RUN))"
