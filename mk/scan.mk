# ============================================================================
# scan.mk    Scan stitching, shift simulation and X check
# ============================================================================

SCAN_DIR     := $(BUILD)/scan
SCAN_KIT     := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SCAN_MODELS  := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_LIBERTY := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: scan-stitch scan-sim x-check sram-tie-check bad-sram-tie-check

# ----------------------------------------------------------------------------
# Stitching outside the flow
# ----------------------------------------------------------------------------

# SCAN_DATABASE is a placed database. The stitched copy, its netlist and the
# chain order go to SCAN_OUT.
SCAN_DATABASE ?= $(BUILD)/flow/results/ihp-sg13g2/dabchick_enc/base/3_place.odb
SCAN_OUT ?= $(SCAN_DIR)/stitched

scan-stitch:
	mkdir -p $(SCAN_OUT)
	SCAN_LIBERTY="$(SCAN_LIBERTY)" SCAN_DATABASE=$(SCAN_DATABASE) SCAN_OUTPUT=$(SCAN_OUT) \
	  openroad -threads 3 -no_init -no_splash -exit scripts/scan_netlist.tcl \
	  > $(SCAN_OUT)/stitch.log 2>&1 || { tail -20 $(SCAN_OUT)/stitch.log; exit 1; }
	grep '^Scan:' $(SCAN_OUT)/stitch.log

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# Icarus runs a copy of the netlist in which every flop output passes a
# 0.1 ns delay. With the kit's zero-delay models a flop behind a deeper
# clock branch otherwise takes its neighbour's new value, and chains lose
# bits once the clock tree is built. The chains, the shift waveform and the
# test_setup and load_unload procedures come from the STIL chain view
# (mk/views_scan.mk), and every SRAM enable pin must stay low while
# scan_en is high. A netlist other than the final one needs its own view.
NETLIST       ?= $(ECO_RESULTS)/6_final.v
SCAN_VIEW     ?= $(VIEWS_DIR)/dabchick_enc_scan.stil
SCAN_SIM_WORK ?= $(SCAN_DIR)/sim

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --view $(SCAN_VIEW) \
	  --bench scripts/scan_shift_sim.v --work $(SCAN_SIM_WORK) --models $(SCAN_MODELS)

# ----------------------------------------------------------------------------
# SRAM ties
# ----------------------------------------------------------------------------

# Every tied pin of the seven SRAM macros in the final netlist against the
# table in scripts/sram_tie_check.py. The bad input is a netlist copy with
# A_BIST_EN of the Co residual buffer tied high.
SRAM_TIE_NETLIST ?= $(ECO_RESULTS)/6_final.v
SRAM_TIE_MODELS  := $(firstword $(SCAN_MODELS)) $(filter %_c2_bm_bist.v,$(SCAN_MODELS))

OWN_CHECKS_MORE += sram-tie-check
OWN_CHECKS_BAD  += sram-tie-check

sram-tie-check:
	$(PYTHON) scripts/sram_tie_check.py --netlist $(SRAM_TIE_NETLIST) --models $(SRAM_TIE_MODELS)

bad-sram-tie-check:
	mkdir -p $(SELFTEST_DIR)
	$(PYTHON) scripts/sram_pin_edit.py --netlist $(ECO_RESULTS)/6_final.v \
	  --instance u_slice_co.u_resid_ram.u_macro --pin A_BIST_EN --flip-tie \
	  --out $(SELFTEST_DIR)/sram_tie_flipped.v
	! cmp -s $(ECO_RESULTS)/6_final.v $(SELFTEST_DIR)/sram_tie_flipped.v
	$(EXPECT_FAIL) sram-tie-check "SRAM TIE FAIL: u_slice_co.u_resid_ram.u_macro A_BIST_EN is tied to 1" \
	  $(SELFTEST_DIR)/sram_tie_check.log -- \
	  $(MAKE) --no-print-directory sram-tie-check SRAM_TIE_NETLIST=$(SELFTEST_DIR)/sram_tie_flipped.v

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

# Icarus does not read every construct of the RTL, so Yosys elaborates it
# first and Icarus runs the result with the kit models. X_CHECK_RTL may
# name a copy of rtl/.
X_CHECK_RTL   ?= rtl
X_CHECK_DIR   ?= $(SCAN_DIR)/x_check
X_CHECK_FILES := $(patsubst rtl/%,$(X_CHECK_RTL)/%,$(shell $(PYTHON) -c \
                   'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

x-check:
	mkdir -p $(X_CHECK_DIR)
	yosys -q -l $(X_CHECK_DIR)/yosys.log -p "read_liberty -lib $(SCAN_LIBERTY); \
	  read_slang $(X_CHECK_FILES) --top dabchick_enc; hierarchy -top dabchick_enc; proc; \
	  write_verilog -noattr $(X_CHECK_DIR)/rtl.v"
	iverilog -g2012 -DFUNCTIONAL -s x_check -o $(X_CHECK_DIR)/x_check.vvp \
	  scripts/x_check.sv $(X_CHECK_DIR)/rtl.v $(SCAN_MODELS) > $(X_CHECK_DIR)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone\|Timing checks' $(X_CHECK_DIR)/compile.log | head -20; exit 1; }
	vvp -n $(X_CHECK_DIR)/x_check.vvp > $(X_CHECK_DIR)/x_check.log 2>&1; \
	  grep '^X CHECK' $(X_CHECK_DIR)/x_check.log; \
	  [ "$$(grep '^X CHECK' $(X_CHECK_DIR)/x_check.log | tail -n 1)" = "X CHECK PASS" ]
