# ============================================================================
# views_antenna.mk    Antenna figures of the LEF view
# ============================================================================

# Each signal pin of the abstract gets the macro's metal and cut area on
# its net by layer, the diffusion area of its drivers and diodes, and the
# gate area that it reaches, from the final database (scripts/lef_antenna.py).
# A gate or diode reached only through wiring above the pin's layer is
# given by layer, from the first layer that reaches it up to the top.
ANTENNA_TABLE := $(VIEW_TABLES)/antenna.tsv

$(VIEWS_DIR)/dabchick_enc.lef: $(VIEW_TABLES)/abstract.lef $(VIEW_DATABASE) scripts/lef_antenna.py
	mkdir -p $(@D)
	openroad -python -no_splash -exit scripts/lef_antenna.py --database $(VIEW_DATABASE) \
	  --abstract $(VIEW_TABLES)/abstract.lef --out $@.tmp --table $(ANTENNA_TABLE) \
	  > $(VIEW_TABLES)/antenna.log 2>&1 || { tail -5 $(VIEW_TABLES)/antenna.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The check reads the LEF view as text and recomputes every figure from a
# DEF written from the final database, the technology LEF that the flow
# read and the kit's cell and memory LEFs, with no odb code.
ANTENNA_LEF       ?= $(VIEWS_DIR)/dabchick_enc.lef
ANTENNA_CHECK_DIR ?= $(VIEWS_DIR)/check
ANTENNA_DEF       := $(VIEW_TABLES)/antenna_check.def
ANTENNA_TECH_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ANTENNA_CELL_LEFS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)

.PHONY: antenna-check bad-antenna-check

$(ANTENNA_DEF): $(VIEW_DATABASE) scripts/antenna_def.tcl
	mkdir -p $(@D)
	ANTENNA_DATABASE=$(VIEW_DATABASE) ANTENNA_DEF=$@.tmp \
	  openroad -threads 1 -no_init -no_splash -exit scripts/antenna_def.tcl \
	  > $(VIEW_TABLES)/antenna_def.log 2>&1 || { tail -5 $(VIEW_TABLES)/antenna_def.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

antenna-check: $(ANTENNA_DEF) $(if $(filter $(VIEWS_DIR)/dabchick_enc.lef,$(ANTENNA_LEF)),$(ANTENNA_LEF))
	mkdir -p $(ANTENNA_CHECK_DIR)
	$(PYTHON) scripts/lef_antenna_check.py --lef $(ANTENNA_LEF) --def $(ANTENNA_DEF) \
	  --tech-lef $(ANTENNA_TECH_LEF) --cell-lef $(ANTENNA_CELL_LEFS) \
	  --table $(ANTENNA_CHECK_DIR)/antenna_check.tsv

VIEW_CHECKS_MORE += antenna-check

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Two copies of the LEF view: mbist_addr[3] without its antenna lines, and
# clk with its gate area raised from 1.4508 to 1.5508 um2.
bad-antenna-check: $(VIEWS_DIR)/dabchick_enc.lef $(ANTENNA_DEF)
	mkdir -p $(SELFTEST_DIR)/antenna
	awk '/^  PIN mbist_addr\[3\]$$/ { pin = 1 } /^  END mbist_addr\[3\]$$/ { pin = 0 } \
	  !(pin && /^ *ANTENNA/)' $< > $(SELFTEST_DIR)/antenna/no_figures.lef
	awk '/^  PIN clk$$/ { pin = 1 } /^  END clk$$/ { pin = 0 } \
	  pin && /ANTENNAGATEAREA 1.4508 ;/ { sub(/1.4508/, "1.5508") } { print }' $< \
	  > $(SELFTEST_DIR)/antenna/gate_changed.lef
	! cmp -s $< $(SELFTEST_DIR)/antenna/no_figures.lef
	! cmp -s $< $(SELFTEST_DIR)/antenna/gate_changed.lef
	$(EXPECT_FAIL) antenna-check "ANTENNA FAIL  mbist_addr[3] carries no antenna figures" \
	  $(SELFTEST_DIR)/antenna/no_figures.log -- \
	  $(MAKE) --no-print-directory antenna-check ANTENNA_LEF=$(SELFTEST_DIR)/antenna/no_figures.lef \
	  ANTENNA_CHECK_DIR=$(SELFTEST_DIR)/antenna/no_figures
	$(EXPECT_FAIL) antenna-check "ANTENNA FAIL  clk ANTENNAGATEAREA 1.550800 against 1.450800" \
	  $(SELFTEST_DIR)/antenna/gate_changed.log -- \
	  $(MAKE) --no-print-directory antenna-check ANTENNA_LEF=$(SELFTEST_DIR)/antenna/gate_changed.lef \
	  ANTENNA_CHECK_DIR=$(SELFTEST_DIR)/antenna/gate_changed

OWN_CHECKS_BAD += antenna-check
