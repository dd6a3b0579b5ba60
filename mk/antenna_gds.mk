# ============================================================================
# antenna_gds.mk    Antenna ratios measured on the final GDS
# ============================================================================

# The kit's antenna deck counts a gate as protected when any diffusion
# joins its net, through whatever metal, and the router's check_antennas
# does not see the metal and gates inside the SRAMs. This check runs a
# stricter copy of the kit's deck on the final GDS, made at run time in
# the build folder: a driver or diode protects a gate only from the metal
# layer that joins them up, and each layer's ratio counts in the sum only
# while none does. Every marker of the deck fails the check, at the kit's
# cumulative limit of 200 (Ant.b). The deck runs on ANTENNA_GDS_THREADS
# threads and takes over half an hour on the whole macro.
ANTENNA_GDS          ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_GDS_TOP      ?= dabchick_enc
ANTENNA_GDS_DIR      ?= $(CURDIR)/$(BUILD)/antenna_gds
ANTENNA_GDS_THREADS  ?= 4
ANTENNA_KIT_DECKS     = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-gds-check bad-antenna-gds-check

# The three edits to the kit's deck: no net-wide diode flag, the diffusion
# passed to each layer's ratio, and that ratio zero once a diode or driver
# of more than 0.16 um2 joins. Each must apply exactly once, or the copy
# would be the kit's own rule.
$(ANTENNA_GDS_DIR)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna_gds.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	test "$$(grep -c "put('has_diode', 0)" $@.new)" = 1
	test "$$(grep -c '{ "d" => diode, var =>' $@.new)" = 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new)" = 1
	test "$$(grep -c "^ *script_dir = '$(ANTENNA_KIT_DECKS)'" $@.new)" = 1
	mv $@.new $@

# ANTENNA_GDS may name another GDS, and ANTENNA_GDS_NAME keeps the reports
# of different inputs apart.
ANTENNA_GDS_NAME ?= final
antenna-gds-check: $(ANTENNA_GDS_DIR)/strict.drc
	@test -f $(ANTENNA_GDS) || { echo "ANTENNA GDS CHECK FAIL: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@rm -f $(ANTENNA_GDS_DIR)/$(ANTENNA_GDS_NAME).lyrdb $(ANTENNA_GDS_DIR)/$(ANTENNA_GDS_NAME).log
	@cd $(ANTENNA_GDS_DIR) && klayout -b -r strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_GDS_TOP) -rd report=$(ANTENNA_GDS_DIR)/$(ANTENNA_GDS_NAME).lyrdb \
	  -rd threads=$(ANTENNA_GDS_THREADS) > $(ANTENNA_GDS_NAME).log 2>&1 \
	  || { tail -5 $(ANTENNA_GDS_NAME).log; echo "ANTENNA GDS CHECK FAIL: the deck stopped"; exit 1; }
	$(PYTHON) scripts/antenna_gds_verdict.py --report $(ANTENNA_GDS_DIR)/$(ANTENNA_GDS_NAME).lyrdb \
	  --log $(ANTENNA_GDS_DIR)/$(ANTENNA_GDS_NAME).log

# A small GDS, written at run time from the kit's cells (scripts/antenna_case.py):
# an inverter whose input takes a 20 x 20 um Metal2 plate, a ratio of
# about 1,650, and a diode that joins the plate only through Metal3, which
# the kit's own deck counts for the whole net.
bad-antenna-gds-check: $(ANTENNA_GDS_DIR)/strict.drc
	mkdir -p $(SELFTEST_DIR)
	klayout -b -r scripts/antenna_case.py \
	  -rd cells=$(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out=$(SELFTEST_DIR)/antenna_plate.gds
	$(EXPECT_FAIL) antenna-gds-check "FOUND Ant.b_Metal2" $(SELFTEST_DIR)/antenna_gds_check.log -- \
	  $(MAKE) --no-print-directory antenna-gds-check ANTENNA_GDS=$(SELFTEST_DIR)/antenna_plate.gds \
	    ANTENNA_GDS_TOP=antenna_plate ANTENNA_GDS_NAME=bad_plate
	rm -f $(SELFTEST_DIR)/antenna_plate.gds

OWN_CHECKS_MORE += antenna-gds-check
OWN_CHECKS_BAD  += antenna-gds-check

# Picture of the diodes in a window of the final GDS, filled in yellow
# (flow/diode_cells.tcl, flow/eco_image.py). The default window holds the
# pin edge of the Co coefficient buffer.
DIODE_WINDOW ?= 1240 300 1520 470
.PHONY: diode-image
diode-image:
	mkdir -p $(ANTENNA_GDS_DIR)
	DIODE_DATABASE=$(ECO_RESULTS)/6_final.odb DIODE_WINDOW="$(DIODE_WINDOW)" \
	DIODE_CELLS=$(ANTENNA_GDS_DIR)/diode_cells.txt \
	  openroad -threads 1 -no_init -no_splash -exit flow/diode_cells.tcl
	FLOW_GDS=$(ANTENNA_GDS) ECO_CELLS=$(ANTENNA_GDS_DIR)/diode_cells.txt ECO_IMAGE_MARGIN=10 \
	FLOW_IMAGE=$(ANTENNA_GDS_DIR)/diodes.png klayout -b -r flow/eco_image.py
