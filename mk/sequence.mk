# ============================================================================
# sequence.mk    Power-up and scan-test sequence runs
# ============================================================================

SEQUENCE_DIR     := $(BUILD)/sequence
SEQUENCE_BENCH   := tb/sequence_tb.sv
SEQUENCE_CASE    ?= small_a
SEQUENCE_SHIFT   ?= 1500
SEQUENCE_THREADS ?= 4
SEQUENCE_NETLIST ?= $(ECO_RESULTS)/6_final.v
SEQUENCE_RUNS    := A B
SEQUENCE_LEVELS  := rtl netlist

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

SEQUENCE_RTL_BIN := $(SEQUENCE_DIR)/rtl/obj/Vsequence_tb
SEQUENCE_NET_BIN := $(SEQUENCE_DIR)/netlist/sequence_tb.vvp

$(SEQUENCE_RTL_BIN): $(SIM_RTL) $(SEQUENCE_BENCH) mk/sequence.mk
	mkdir -p $(SEQUENCE_DIR)/rtl
	verilator --binary --timing -j $(SEQUENCE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module sequence_tb \
	  $(addprefix -I,$(SIM_INC)) -Mdir $(SEQUENCE_DIR)/rtl/obj \
	  $(SIM_KIT) $(SIM_RTL) $(SEQUENCE_BENCH) > $(SEQUENCE_DIR)/rtl/build.log 2>&1 \
	  || { tail -20 $(SEQUENCE_DIR)/rtl/build.log; echo "SEQUENCE FAIL: RTL build"; exit 1; }

# Icarus runs a copy of the netlist in which every flop output passes a
# 0.1 ns delay, as in the shift simulation: the kit's models have no delay,
# so a flop behind a deeper clock branch would take its neighbour's new value.
$(SEQUENCE_NET_BIN): $(SEQUENCE_NETLIST) $(SEQUENCE_BENCH) scripts/sequence_netlist.py mk/sequence.mk
	mkdir -p $(SEQUENCE_DIR)/netlist
	$(PYTHON) scripts/sequence_netlist.py --netlist $(SEQUENCE_NETLIST) \
	  --cells $(word 1,$(SCAN_MODELS)) --output $(SEQUENCE_DIR)/netlist/netlist.v
	iverilog -g2012 -DFUNCTIONAL -s sequence_tb -o $@ $(SEQUENCE_BENCH) \
	  $(SEQUENCE_DIR)/netlist/netlist.v $(SCAN_MODELS) > $(SEQUENCE_DIR)/netlist/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone\|Timing checks' $(SEQUENCE_DIR)/netlist/build.log | head -20; \
	       echo "SEQUENCE FAIL: netlist build"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run: SEQUENCE_RUN (A or B), SEQUENCE_LEVEL (rtl or netlist) and an
# optional SEQUENCE_FAULT. It passes only on its own SEQUENCE PASS line.
SEQUENCE_RUN   ?= A
SEQUENCE_LEVEL ?= rtl
SEQUENCE_FAULT ?=
SEQUENCE_LOG   ?= $(SEQUENCE_DIR)/$(SEQUENCE_LEVEL)/run_$(SEQUENCE_RUN)$(if $(SEQUENCE_FAULT),_$(SEQUENCE_FAULT)).log
SEQUENCE_ARGS   = +run=$(SEQUENCE_RUN) +level=$(SEQUENCE_LEVEL) +case=$(SEQUENCE_CASE) \
                  +shift=$(SEQUENCE_SHIFT) $(if $(SEQUENCE_FAULT),+fault=$(SEQUENCE_FAULT))

.PHONY: sequence-run sequence-sim bad-sequence-sim

sequence-run: $(if $(filter rtl,$(SEQUENCE_LEVEL)),$(SEQUENCE_RTL_BIN),$(SEQUENCE_NET_BIN))
	@mkdir -p $(dir $(SEQUENCE_LOG)); start=$$(date +%s); \
	if [ $(SEQUENCE_LEVEL) = rtl ]; then \
	  $(SEQUENCE_RTL_BIN) $(SEQUENCE_ARGS) > $(SEQUENCE_LOG) 2>&1; \
	else \
	  vvp -n $(SEQUENCE_NET_BIN) $(SEQUENCE_ARGS) > $(SEQUENCE_LOG) 2>&1; \
	fi; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h "^SEQUENCE FAIL" $(SEQUENCE_LOG) | head -n 8; \
	verdict="SEQUENCE PASS run $(SEQUENCE_RUN) $(SEQUENCE_LEVEL)"; \
	if [ $$code -eq 0 ] && grep -qx "$$verdict" $(SEQUENCE_LOG) && ! grep -q "^SEQUENCE FAIL" $(SEQUENCE_LOG); then \
	  echo "$$verdict, $$seconds s ($(SEQUENCE_LOG))"; \
	else \
	  echo "SEQUENCE FAIL run $(SEQUENCE_RUN) $(SEQUENCE_LEVEL), $$seconds s ($(SEQUENCE_LOG))"; exit 1; \
	fi

# Both runs on both levels, each run even when an earlier one fails
sequence-sim:
	@failed=""; \
	for level in $(SEQUENCE_LEVELS); do \
	  for run in $(SEQUENCE_RUNS); do \
	    $(MAKE) --no-print-directory sequence-run SEQUENCE_RUN=$$run SEQUENCE_LEVEL=$$level \
	      || failed="$$failed $$run/$$level"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "SEQUENCE SIM FAIL:$$failed"; exit 1; fi; \
	echo "SEQUENCE SIM PASS: runs A and B on RTL and netlist"

OWN_CHECKS_MORE += sequence-sim

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Run B on the netlist with the scan test left without its reset: scan_en
# and test_mode fall with both resets high after 1,500 shift cycles of ones,
# longer than every chain, and the settings and tile follow at once. The
# four pixel-chain stages then hold ones like every other flop, so the
# first edge in mode func sends 0xFFFFFFF east with the west valid low.
bad-sequence-sim:
	$(EXPECT_FAIL) sequence-sim "east pixel fffffff with no west pixel" $(SELFTEST_DIR)/sequence_sim.log -- \
	  $(MAKE) --no-print-directory sequence-run SEQUENCE_RUN=B SEQUENCE_LEVEL=netlist \
	  SEQUENCE_FAULT=skip_reset SEQUENCE_SHIFT=1500

OWN_CHECKS_BAD += sequence-sim
