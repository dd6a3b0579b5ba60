# ============================================================================
# sim.mk    Verilator build and runs of the top-level testbench
# ============================================================================

SIM_DIR     := $(BUILD)/tb
SIM_THREADS ?= 2
SIM_PERIOD  ?= 9.433
SIM_TESTS   := workload passthrough contention regport core_reset cfg_reset errors mbist
TEST        ?= all
PROBE       ?=

# The bench's LANES parameter follows the default of the design's LANES, as
# the sign-off command builds the design with no override. A netlist's top
# has no parameter, so the sign-off command's runs take the bench's own
# default (2); the RTL runs here check the two against each other.
BENCH_LANES ?= $(shell sed -n 's/^ *parameter *int *LANES *= *\([0-9]*\).*/\1/p' rtl/dabchick_enc.sv | head -n 1)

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

# DABCHICK_TB_INTERNAL adds the bench's monitor of the coefficient buffers'
# macro pins and the check of LANES, which reach inside dut. The sign-off
# command's builds leave them out (see the bench).
$(SIM_DIR)/lanes.txt: sim-lanes-force
	@mkdir -p $(SIM_DIR)
	@echo "$(BENCH_LANES)" | cmp -s - $@ || echo "$(BENCH_LANES)" > $@

.PHONY: sim-lanes-force
sim-lanes-force:

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) mk/sim.mk $(SIM_DIR)/lanes.txt
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL +define+DABCHICK_TB_INTERNAL \
	  -GLANES=$(BENCH_LANES) --top-module dabchick_enc_tb \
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
	  log=$(SIM_DIR)/$$test$(if $(PROBE),.probe_$(PROBE)).log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$test $(if $(PROBE),+probe=$(PROBE)) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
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

# ----------------------------------------------------------------------------
# Checks of the bench on bad inputs
# ----------------------------------------------------------------------------

# Each probe is a plusarg run that must fail with its line:
#
#   bound        the first-pass bound of four lanes (12,288) on the two-lane
#                workload
#   mask_pin     mbist_bm driven 11 on every taken write, while the bench's
#                memory model takes the mask it meant
#   mask_others  the model masks residual and FIFO writes too
#   shadow_mask  the monitor's shadow takes one half-word write with the
#                other half's mask
#
# sim-probe-lanes builds the bench for four lanes beside the design's two.
SIM_PROBE_DIR = $(BUILD)/tb_probes

.PHONY: sim-probes sim-probe-lanes
sim-probes: $(SIM_BIN)
	@status=0; \
	for entry in "bound|workload|, bound 12288 at 2 lanes" \
	             "mask_pin|mbist|mbist: read of sel 0 address 40 gave" \
	             "mask_others|mbist|mbist: read of sel 3 address 43 gave" \
	             "shadow_mask|workload|its shadow holds"; do \
	  IFS='|' read -r probe test line <<< "$$entry"; \
	  scripts/expect_fail.sh "bench probe $$probe" "$$line" $(SIM_PROBE_DIR)/$$probe.log -- \
	    $(MAKE) --no-print-directory sim TEST=$$test PROBE=$$probe || status=1; \
	done; \
	$(MAKE) --no-print-directory sim-probe-lanes || status=1; \
	exit $$status

sim-probe-lanes:
	@scripts/expect_fail.sh "bench built for four lanes" "the bench is built for 4 lanes, the design has LANES 2" \
	  $(SIM_PROBE_DIR)/lanes.log -- \
	  $(MAKE) --no-print-directory sim TEST=workload BENCH_LANES=4 BUILD=$(SIM_PROBE_DIR)/lanes4
