# ============================================================================
# flow.mk    ORFS stages, floorplan check and early sign-off
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 6
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dabchick_enc/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/dabchick_enc/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The routed database's last repairs land in a variant of their own, whose
# results are the flow's final ones.
ECO_VARIANT  := $(FLOW_VARIANT)_eco
ECO_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/dabchick_enc/$(ECO_VARIANT)
ECO_LOGS     := $(FLOW_WORK)/logs/ihp-sg13g2/dabchick_enc/$(ECO_VARIANT)

# Every stage runs on exactly FLOW_CORES threads, so repeated runs agree.
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_CORES)

FLOW_RTL       := $(wildcard rtl/*.sv) design.json
FLOW_SDC       := $(wildcard constraints/*.sdc)
FLOW_SYNTH_IN  := $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/synth.tcl flow/synth_keep.tcl flow/abc.script
FLOW_FLOOR_IN  := flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
                  flow/macro_place.tcl flow/keepout.tcl flow/pdn.tcl flow/pin_place.tcl \
                  flow/dabchick_enc.pins
FLOW_PLACE_IN  := flow/sram_registers.tcl flow/global_connect.tcl
FLOW_RESIZE_IN := flow/scan_stitch.tcl
FLOW_CTS_IN    := flow/clock_tree.tcl flow/clock_repair.tcl
FLOW_ROUTE_IN  := flow/global_route.tcl flow/decap.tcl
FLOW_ECO_IN    := flow/eco.tcl flow/decap.tcl flow/diodes.tcl
FLOW_FILL_IN   := flow/metal_fill.tcl flow/metal_fill.py flow/activ_fill.py

.PHONY: synth floorplan place cts route final eco fill flow-ci flow-report early check-floorplan \
        clock-check flow-image routed-image flow-force stage-repeat

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------

# A checkout gives every file a new date, so stages follow the content of
# their inputs. Each sum file holds one hash over the inputs of its stage,
# the tool versions and the sum of the stage before, and it is rewritten
# only when that hash changes, so its date marks the last real change.
flow_sum = set -eo pipefail; mkdir -p $(@D); \
  { $(1); } | sha1sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; \
  else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi

$(FLOW_STAMPS)/synth.sum: flow-force
	@$(call flow_sum,yosys -V; openroad -version; sha1sum $(sort $(FLOW_SYNTH_IN)))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_FLOOR_IN))

$(FLOW_STAMPS)/global_place.sum: $(FLOW_STAMPS)/floorplan.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_PLACE_IN))

$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/global_place.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_RESIZE_IN))

$(FLOW_STAMPS)/cts.sum: $(FLOW_STAMPS)/place.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_CTS_IN))

$(FLOW_STAMPS)/route.sum: $(FLOW_STAMPS)/cts.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_ROUTE_IN))

$(FLOW_STAMPS)/final.sum: $(FLOW_STAMPS)/route.sum flow-force
	@$(call flow_sum,cat $<)

$(FLOW_STAMPS)/eco.sum: $(FLOW_STAMPS)/final.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_ECO_IN))

$(FLOW_STAMPS)/fill.sum: $(FLOW_STAMPS)/eco.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(FLOW_FILL_IN))

flow-force:

# A stage whose result is gone reruns whatever its sum says.
flow_missing = $(if $(wildcard $(FLOW_RESULTS)/$(1)),,flow-force)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# ORFS compares dates as well, so only its do- targets run after synthesis.
# Each stage starts from its own clean state and leaves earlier results
# alone.
$(FLOW_STAMPS)/synth: $(FLOW_STAMPS)/synth.sum $(call flow_missing,1_synth.odb)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/synth \
                          $(call flow_missing,2_floorplan.odb)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global_place: $(FLOW_STAMPS)/global_place.sum $(FLOW_STAMPS)/floorplan \
                             $(call flow_missing,3_3_place_gp.odb)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/global_place \
                      $(call flow_missing,3_place.odb)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/place \
                    $(call flow_missing,4_cts.odb)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global routing, antenna repair, detailed routing and fill cells
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/cts \
                      $(call flow_missing,5_route.odb)
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# Final database, parasitics, netlist and GDS
$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/final.sum $(FLOW_STAMPS)/route \
                      $(call flow_missing,6_final.gds)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Slew and hold repair on the routed database, then the final report and
# GDS of the repaired one. The synthesized netlist and the scan chain order
# go beside it for sign-off and the shift simulation. The stage keeps only
# the unfilled GDS (6_1_merged.gds), and the fill stage writes 6_final.gds.
$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/eco.sum $(FLOW_STAMPS)/final \
                    $(if $(wildcard $(ECO_RESULTS)/6_1_merged.gds),,flow-force)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ECO_RESULTS=$(ECO_RESULTS) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	rm $(ECO_RESULTS)/6_final.gds
	touch $@

# Metal and Activ fill go into the GDS alone, after extraction, so the
# database, netlist and parasitics stay as routed. A change to the fill
# scripts reruns this stage only.
$(FLOW_STAMPS)/fill: $(FLOW_STAMPS)/fill.sum $(FLOW_STAMPS)/eco \
                     $(if $(wildcard $(ECO_RESULTS)/6_final.gds),,flow-force)
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_2_fill.gds
	FILL_DATABASE=$(ECO_RESULTS)/6_final.odb FILL_SHAPES=$(ECO_RESULTS)/6_final.fill \
	  openroad -threads 1 -no_init -no_splash -exit flow/metal_fill.tcl \
	  > $(ECO_LOGS)/6_fill.log 2>&1 || { tail -5 $(ECO_LOGS)/6_fill.log; exit 1; }
	FILL_SOURCE=$(ECO_RESULTS)/6_1_merged.gds FILL_GDS=$(ECO_RESULTS)/6_2_fill.gds \
	FILL_SHAPES=$(ECO_RESULTS)/6_final.fill FILL_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  klayout -b -r flow/metal_fill.py \
	  > $(ECO_LOGS)/6_fill_gds.log 2>&1 || { tail -5 $(ECO_LOGS)/6_fill_gds.log; exit 1; }
	FILL_GDS=$(ECO_RESULTS)/6_2_fill.gds klayout -b -r flow/activ_fill.py \
	  > $(ECO_LOGS)/6_fill_activ.log 2>&1 || { tail -5 $(ECO_LOGS)/6_fill_activ.log; exit 1; }
	mv $(ECO_RESULTS)/6_2_fill.gds $(ECO_RESULTS)/6_final.gds
	touch $@

# FLOW_FROZEN=1 takes the flow's results as they stand. Checks that run
# side by side after the flow set it, because two makes that sum the
# stages' inputs at once share the sum files and can start a stage.
ifeq ($(FLOW_FROZEN),1)
synth floorplan place cts route final fill eco:
	@test -f $(ECO_RESULTS)/6_final.gds && test -f $(FLOW_RESULTS)/3_place.odb \
	  || { echo "FLOW_FROZEN: the flow's results are missing"; exit 1; }
else
synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
route: $(FLOW_STAMPS)/route
final: $(FLOW_STAMPS)/final
fill: $(FLOW_STAMPS)/fill

# Every later target reads the final GDS, so eco ends with the fill.
eco: $(FLOW_STAMPS)/fill
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Synthesis through global placement, then the constraint, macro and
# supply checks that CI holds every landing to.
FLOW_CI_DATABASE = $(FLOW_RESULTS)/3_3_place_gp.odb

flow-ci: $(FLOW_STAMPS)/global_place
	FLOW_DATABASE=$(FLOW_CI_DATABASE) FLOW_MODE=func \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_func
	FLOW_DATABASE=$(FLOW_CI_DATABASE) FLOW_MODE=shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_shift
	FLOW_DATABASE=$(FLOW_CI_DATABASE) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

CHECK_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
CHECK_LOG_STEM ?= check_floorplan

# CHECK_DATABASE may name another database, such as one with a pin moved.
check-floorplan: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(CHECK_DATABASE)),$(FLOW_STAMPS)/place)
	FLOW_DATABASE=$(CHECK_DATABASE) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG_STEM)

# Slow-corner setup summary and the worst paths after placement
flow-report: $(FLOW_STAMPS)/place
	FLOW_DATABASE=$(FLOW_RESULTS)/3_place.odb FLOW_MODE=func \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Insertion delay, skew and port-register window at the slow corner on
# the routed database. The limits may be set on the command line. The
# check reads whatever final database is there, so that a changed input
# never starts a whole flow run under it, and it fails if there is none.
CLOCK_INSERTION_MAX ?= 2.7
CLOCK_SKEW_MAX      ?= 0.6
CLOCK_PORT_WINDOW   ?= 0.4

CLOCK_RESULTS       ?= $(ECO_RESULTS)
CLOCK_LOG_STEM      ?= clock_check

clock-check:
	FLOW_DATABASE=$(CLOCK_RESULTS)/6_final.odb FLOW_SPEF=$(CLOCK_RESULTS)/6_final.spef \
	CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	CLOCK_PORT_WINDOW=$(CLOCK_PORT_WINDOW) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_LOG_STEM)

# The resize stage rerun at three environment sizes on this build's
# inputs. Each rerun takes a few minutes, so make signoff leaves it out.
stage-repeat: $(FLOW_STAMPS)/global_place
	STAGE_PADDING="0 16 48" scripts/stage_repeat.sh $(FLOW_RESULTS) 3_4_place_resized \
	  $(CURDIR)/$(BUILD)/stage_repeat $(FLOW_CORES)

early: $(FLOW_STAMPS)/place
	signoff run signoff/dabchick_enc.toml --early $(FLOW_RESULTS)/3_place.odb

# KLayout draws the picture from a list of cell outlines, since the
# OpenROAD GUI needs a display.
flow-image: $(FLOW_STAMPS)/place
	FLOW_DATABASE=$(FLOW_RESULTS)/3_place.odb FLOW_BOXES=$(FLOW_WORK)/placed.boxes \
	  openroad -no_init -no_splash -exit flow/picture_boxes.tcl
	FLOW_BOXES=$(FLOW_WORK)/placed.boxes FLOW_IMAGE=$(FLOW_WORK)/placed.png \
	  klayout -b -r flow/save_image.py

# Routed picture from the final GDS, without a flow run under it
routed-image:
	FLOW_GDS=$(ECO_RESULTS)/6_final.gds FLOW_IMAGE=$(FLOW_WORK)/routed.png \
	  klayout -b -r flow/save_routed_image.py
