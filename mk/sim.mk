# ============================================================================
# sim.mk    Verilator build and runs of the top-level testbench
# ============================================================================

SIM_DIR     := $(BUILD)/tb
SIM_THREADS ?= 2
SIM_PERIOD  ?= 9.433
SIM_TESTS   := workload passthrough contention regport core_reset cfg_reset errors mbist
TEST        ?= all

KIT_ROOT    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_ROOT)/sg13g2_sram/verilog
CELL_MODELS := $(KIT_ROOT)/sg13g2_stdcell/verilog

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design's own file list wins over a plain glob of rtl/
SIM_RTL := $(if $(wildcard design.json),$(shell $(PYTHON) -c \
             'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SIM_INC := $(if $(wildcard design.json),$(shell $(PYTHON) -c \
             'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'))

SIM_KIT := $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
           $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
           $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           $(CELL_MODELS)/sg13g2_stdcell.v \
           $(CELL_MODELS)/sg13g2_udp.v

SIM_BENCH := tb/dabchick_enc_tb.sv
SIM_BIN   := $(SIM_DIR)/obj/Vdabchick_enc_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) mk/sim.mk
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module dabchick_enc_tb \
	  $(addprefix -I,$(SIM_INC)) -Mdir $(SIM_DIR)/obj \
	  $(SIM_KIT) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when its last line is BENCH PASS and no line says BENCH FAIL.
# Lines starting with "- " are Verilator's own report after $finish.
.PHONY: sim sim-build
sim-build: $(SIM_BIN)

sim: $(SIM_BIN)
	@status=0; \
	for test in $(if $(filter all,$(TEST)),$(SIM_TESTS),$(TEST)); do \
	  log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  printf "%-12s %-4s %8s cycles %6.1f s\n" $$test $$result "$$cycles" $$seconds; \
	  if [ $$result = FAIL ]; then grep -m 8 "BENCH FAIL\|%Error" $$log; fi; \
	done; \
	exit $$status
