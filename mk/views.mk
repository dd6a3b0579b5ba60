# ============================================================================
# views.mk    Hand-off views and their timing checks
# ============================================================================

# build/views holds what the chip receives: GDS, LEF abstract, netlist,
# a SPEF and a timing model at each corner, and the SDC of each mode. The
# nominal extraction is scaled by 1.12 and 0.88 for the slow and fast RC
# corners, as the kit has only nominal extraction rules.

VIEWS_DIR     := $(CURDIR)/$(BUILD)/views
VIEWS_CHECK   ?= $(VIEWS_DIR)/check
VIEW_CORNERS  := slow typ fast
VIEW_RC_slow  := 1.12
VIEW_RC_typ   := 1.0
VIEW_RC_fast  := 0.88
VIEW_MODES    := func shift
VIEW_LIBS_slow = $(shell $(ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')
VIEW_LIBS_fast = $(shell $(ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')

.PHONY: views views-check

views: eco
	mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/dabchick_enc.gds
	for corner in $(VIEW_CORNERS); do \
	  rc=$$(case $$corner in slow) echo $(VIEW_RC_slow);; typ) echo $(VIEW_RC_typ);; fast) echo $(VIEW_RC_fast);; esac); \
	  $(PYTHON) scripts/scale_spef.py $(ECO_RESULTS)/6_final.spef \
	    $(VIEWS_DIR)/dabchick_enc_$$corner.spef --scale $$rc || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$$corner.spef VIEW_SDC=$(CURDIR)/flow/views.sdc \
	  VIEW_DIR=$(VIEWS_DIR) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -5 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_typ.spef VIEW_DIR=$(VIEWS_DIR) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -5 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	ls $(VIEWS_DIR)/dabchick_enc.gds $(VIEWS_DIR)/dabchick_enc.lef $(VIEWS_DIR)/dabchick_enc.v \
	  $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/dabchick_enc_$(c).lib $(VIEWS_DIR)/dabchick_enc_$(c).spef) \
	  $(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/dabchick_enc_$(m).sdc)

# Each model's port timing against the flat extracted timing at its
# corner, within 3%, then two abutted instances timed with the models and
# flat: setup at slow and hold at fast on both chains must be met.
# VIEW_CHECK_LIB_DIR may name another folder of models.
VIEW_CHECK_LIB_DIR ?= $(VIEWS_DIR)

views-check: views
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) scripts/view_netlists.py --netlist $(VIEWS_DIR)/dabchick_enc.v \
	  --one $(VIEWS_CHECK)/one.v --pair $(VIEWS_CHECK)/pair.v
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_KIND=flat VIEW_CORNER=$$corner VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$$corner.spef VIEW_SDC=$(CURDIR)/flow/views.sdc \
	  PORT_TIMING_OUT=$(VIEWS_CHECK)/ports_flat_$$corner.tsv \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=ports_flat_$$corner \
	    > $(VIEWS_CHECK)/ports_flat_$$corner.log 2>&1 || failed="$$failed ports_flat_$$corner"; \
	  VIEW_KIND=model VIEW_CORNER=$$corner VIEW_LIB=$(VIEW_CHECK_LIB_DIR)/dabchick_enc_$$corner.lib \
	  VIEW_WRAPPER=$(VIEWS_CHECK)/one.v VIEW_SDC=$(CURDIR)/flow/views.sdc \
	  PORT_TIMING_OUT=$(VIEWS_CHECK)/ports_model_$$corner.tsv \
	    sta -no_init -no_splash -exit scripts/port_timing.tcl \
	    > $(VIEWS_CHECK)/ports_model_$$corner.log 2>&1 || failed="$$failed ports_model_$$corner"; \
	  $(PYTHON) scripts/compare_views.py --corner $$corner \
	    --flat $(VIEWS_CHECK)/ports_flat_$$corner.tsv --model $(VIEWS_CHECK)/ports_model_$$corner.tsv \
	    || failed="$$failed compare_$$corner"; \
	done; \
	for corner in slow fast; do \
	  VIEW_KIND=model VIEW_CORNER=$$corner VIEW_LIB=$(VIEW_CHECK_LIB_DIR)/dabchick_enc_$$corner.lib \
	  VIEW_PAIR=$(VIEWS_CHECK)/pair.v VIEW_SDC=$(CURDIR)/flow/pair.sdc \
	  PAIR_TIMING_OUT=$(VIEWS_CHECK)/pair_model_$$corner.tsv \
	    sta -no_init -no_splash -exit scripts/pair_timing.tcl \
	    > $(VIEWS_CHECK)/pair_model_$$corner.log 2>&1 || failed="$$failed pair_model_$$corner"; \
	  VIEW_KIND=flat VIEW_CORNER=$$corner VIEW_LIBS="$$(case $$corner in slow) echo '$(VIEW_LIBS_slow)';; fast) echo '$(VIEW_LIBS_fast)';; esac)" \
	  VIEW_NETLIST=$(VIEWS_DIR)/dabchick_enc.v VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$$corner.spef \
	  VIEW_PAIR=$(VIEWS_CHECK)/pair.v VIEW_SDC=$(CURDIR)/flow/pair.sdc \
	  PAIR_TIMING_OUT=$(VIEWS_CHECK)/pair_flat_$$corner.tsv \
	    sta -no_init -no_splash -exit scripts/pair_timing.tcl \
	    > $(VIEWS_CHECK)/pair_flat_$$corner.log 2>&1 || failed="$$failed pair_flat_$$corner"; \
	done; \
	$(PYTHON) scripts/pair_verdict.py --check $(VIEWS_CHECK) || failed="$$failed pair"; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS CHECK PASS"
