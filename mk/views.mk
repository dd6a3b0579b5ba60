# ============================================================================
# views.mk    Hand-off views and their timing checks
# ============================================================================

# build/views holds what the chip receives: GDS, LEF abstract, netlist,
# a SPEF and a timing model at each corner, and the SDC of each mode. The
# nominal extraction is scaled by 1.12 and 0.88 for the slow and fast RC
# corners, as the kit has only nominal extraction rules.

VIEWS_DIR     := $(CURDIR)/$(BUILD)/views
VIEW_TABLES   := $(CURDIR)/$(BUILD)/view_tables
VIEWS_CHECK   ?= $(VIEWS_DIR)/check
VIEW_CORNERS  := slow typ fast
VIEW_RC_slow  := 1.12
VIEW_RC_typ   := 1.0
VIEW_RC_fast  := 0.88
VIEW_MODES    := func shift
VIEW_DERATES  := $(CURDIR)/constraints/common.sdc
VIEW_LIBS_slow = $(shell $(ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')
VIEW_LIBS_fast = $(shell $(ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')

# Every view run uses exactly VIEW_THREADS threads, and views-check builds
# the tables of the three corners at once, with the flat sweeps at and
# between the index points side by side (VIEW_JOBS).
VIEW_THREADS  ?= 1
VIEW_JOBS     ?= 7
VIEW_ORFS      = $(ORFS) NUM_CORES=$(VIEW_THREADS)
VIEW_STA       = sta -threads $(VIEW_THREADS) -no_init -no_splash -exit

VIEW_DATABASE := $(ECO_RESULTS)/6_final.odb
VIEW_FILES    := $(VIEWS_DIR)/dabchick_enc.gds $(VIEWS_DIR)/dabchick_enc.lef $(VIEWS_DIR)/dabchick_enc.v \
                 $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/dabchick_enc_$(c).lib $(VIEWS_DIR)/dabchick_enc_$(c).spef) \
                 $(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/dabchick_enc_$(m).sdc) \
                 $(VIEW_FILES_MORE)

.PHONY: views views-check
.SECONDARY: $(foreach c,$(VIEW_CORNERS),$(VIEW_TABLES)/base_$(c).lib $(VIEW_TABLES)/driven_$(c).tsv \
              $(VIEW_TABLES)/points_$(c).tsv $(VIEW_TABLES)/flat_$(c).tsv \
              $(VIEW_TABLES)/between_$(c).tsv $(VIEW_TABLES)/between_flat_$(c).tsv)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views read whatever final database is there, so that a changed input
# never starts a flow run under them. make signoff runs the ECO stage first.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds &:
	$(MAKE) --no-print-directory eco

views: $(VIEW_FILES)
	ls $(VIEW_FILES)

$(VIEWS_DIR)/dabchick_enc.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dabchick_enc_%.spef: $(ECO_RESULTS)/6_final.spef scripts/scale_spef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scale_spef.py $< $@ --scale $(VIEW_RC_$*)

# write_abstract_lef gives the abstract without antenna figures; the LEF
# view adds them (mk/views_antenna.mk).
$(VIEW_TABLES)/abstract.lef $(VIEWS_DIR)/dabchick_enc.v &: $(VIEW_DATABASE) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEW_TABLES)
	VIEW_CORNER=typ VIEW_DATABASE=$(VIEW_DATABASE) VIEW_ABSTRACT=1 VIEW_DIR=$(VIEWS_DIR) \
	  VIEW_ABSTRACT_LEF=$(VIEW_TABLES)/abstract.lef \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_abstract \
	  > $(VIEWS_DIR)/views_abstract.log 2>&1 || { tail -5 $(VIEWS_DIR)/views_abstract.log; exit 1; }

$(VIEWS_DIR)/dabchick_enc_%.sdc: $(VIEWS_DIR)/dabchick_enc_typ.spef $(VIEW_DATABASE) \
                                 flow/write_mode_sdc.tcl $(wildcard constraints/*.sdc)
	VIEW_MODE=$* VIEW_DATABASE=$(VIEW_DATABASE) VIEW_SPEF=$< VIEW_DIR=$(VIEWS_DIR) \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# write_timing_model gives single setup and hold values at zero input
# transition, and output delays over load at a clock transition of zero.
# The hand-off model has tables over the clock pin's transition and each
# input's transition or each output's load instead. scripts/model_tables.py
# chooses the index points (the driver's and the neighbour's transitions,
# the largest that the pin's loads allow, 10 and 50 fF, and ladders
# between) and fills the tables from the flat extracted timing along two
# lines of each table: every clock point with the pins at their first
# point, and every pin point with the clock at its first point
# (scripts/port_timing.tcl, PORT_SWEEP lines). Each corner is written and
# timed in a session that loads that corner alone.
view_corner_env = VIEW_CORNER=$(1) VIEW_DATABASE=$(VIEW_DATABASE) \
  VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$(1).spef VIEW_SDC=$(CURDIR)/flow/views.sdc

# The flat figures are timed with the sign-off derates of the block
# constraints (5% early and late on cells and nets). They fill the check
# tables as they are, while the delay tables hold the delays before the
# derate, which the chip applies to the model's delay arcs.

$(VIEW_TABLES)/base_%.lib: $(VIEWS_DIR)/dabchick_enc_%.spef $(VIEW_DATABASE) flow/write_views.tcl flow/views.sdc
	mkdir -p $(@D)
	$(call view_corner_env,$*) VIEW_BASE_LIB=$@ \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  > $(VIEW_TABLES)/base_$*.log 2>&1 || { tail -5 $(VIEW_TABLES)/base_$*.log; exit 1; }

$(VIEW_TABLES)/driven_%.tsv: $(VIEWS_DIR)/dabchick_enc_%.spef $(VIEW_DATABASE) scripts/model_points.tcl flow/views.sdc
	mkdir -p $(@D)
	$(call view_corner_env,$*) MODEL_POINTS_OUT=$@ \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/model_points.tcl RUN_LOG_NAME_STEM=model_points_$* \
	  > $(VIEW_TABLES)/driven_$*.log 2>&1 || { tail -5 $(VIEW_TABLES)/driven_$*.log; rm -f $@; exit 1; }

$(VIEW_TABLES)/points_%.tsv: $(VIEW_TABLES)/base_%.lib $(VIEW_TABLES)/driven_%.tsv scripts/model_tables.py
	$(PYTHON) scripts/model_tables.py index --base $< --points $(VIEW_TABLES)/driven_$*.tsv --out $@

$(VIEW_TABLES)/flat_%.tsv: $(VIEW_TABLES)/points_%.tsv $(VIEWS_DIR)/dabchick_enc_%.spef $(VIEW_DATABASE) \
                           scripts/port_timing.tcl flow/views.sdc $(VIEW_DERATES)
	$(call view_corner_env,$*) VIEW_DERATES=$(VIEW_DERATES) VIEW_KIND=flat PORT_SWEEP=lines PORT_POINTS=$< PORT_TIMING_OUT=$@ \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=model_flat_$* \
	  > $(VIEW_TABLES)/flat_$*.log 2>&1 || { tail -5 $(VIEW_TABLES)/flat_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/dabchick_enc_%.lib: $(VIEW_TABLES)/base_%.lib $(VIEW_TABLES)/points_%.tsv $(VIEW_TABLES)/flat_%.tsv \
                                 scripts/model_tables.py $(VIEW_DERATES)
	$(PYTHON) scripts/model_tables.py fill --base $< --points $(VIEW_TABLES)/points_$*.tsv \
	  --figures $(VIEW_TABLES)/flat_$*.tsv --derates $(VIEW_DERATES) --out $@

# Flat figures between the index points, for views-check: the midpoint of
# each interval of every index, the k-th of the clock with the k-th of
# each pin (PORT_SWEEP diagonal). None of them is on a line of the fill.
$(VIEW_TABLES)/between_%.tsv: $(VIEW_TABLES)/points_%.tsv scripts/model_tables.py
	$(PYTHON) scripts/model_tables.py between --points $< --out $@

$(VIEW_TABLES)/between_flat_%.tsv: $(VIEW_TABLES)/between_%.tsv $(VIEWS_DIR)/dabchick_enc_%.spef $(VIEW_DATABASE) \
                                   scripts/port_timing.tcl flow/views.sdc $(VIEW_DERATES)
	$(call view_corner_env,$*) VIEW_DERATES=$(VIEW_DERATES) VIEW_KIND=flat PORT_SWEEP=diagonal PORT_POINTS=$< PORT_TIMING_OUT=$@ \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=model_between_$* \
	  > $(VIEW_TABLES)/between_flat_$*.log 2>&1 || { tail -5 $(VIEW_TABLES)/between_flat_$*.log; rm -f $@; exit 1; }

VIEW_BETWEEN := $(foreach c,$(VIEW_CORNERS),$(VIEW_TABLES)/between_flat_$(c).tsv)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each model is timed at every one of its index points along the two lines
# of its fill, and at the midpoints between its index points, and held to
# the flat extracted timing at its corner there (scripts/compare_views.py).
# The flat figures at the index points are those that the model was filled
# from, so they test its writing and reading; the midpoints, which the
# fill never timed, test the index and the sum that fills each table. When
# a model's index points are those of the fill, the flat figures of
# build/view_tables are taken, or else both sweeps are timed again, one
# corner after the other. Then two abutted instances are timed with the
# models and flat: setup at slow and hold at fast on both chains must be
# met, with equal clock arrival and with u_east's clock VIEW_PAIR_SKEW
# later and earlier. Both sides are timed with the sign-off derates. The
# flat design takes them on every cell and net. The model takes them as a
# chip that follows the integration notes does, on its delay arcs and not on
# its check tables. VIEW_CHECK_LIB_DIR may name another folder of models,
# and VIEW_CHECK_CORNERS fewer corners.
VIEW_CHECK_LIB_DIR ?= $(VIEWS_DIR)
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_PAIR_SKEW     ?= 0.28

views-check:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views $(VIEW_BETWEEN)
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) scripts/view_netlists.py --netlist $(VIEWS_DIR)/dabchick_enc.v \
	  --one $(VIEWS_CHECK)/one.v --pair $(VIEWS_CHECK)/pair.v
	@failed=""; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  $(PYTHON) scripts/model_tables.py points --lib $(VIEW_CHECK_LIB_DIR)/dabchick_enc_$$corner.lib \
	    --out $(VIEWS_CHECK)/points_$$corner.tsv || { failed="$$failed points_$$corner"; continue; }; \
	  $(PYTHON) scripts/model_tables.py between --points $(VIEWS_CHECK)/points_$$corner.tsv \
	    --out $(VIEWS_CHECK)/between_$$corner.tsv || { failed="$$failed between_$$corner"; continue; }; \
	  if cmp -s $(VIEWS_CHECK)/points_$$corner.tsv $(VIEW_TABLES)/points_$$corner.tsv \
	     && [ $(VIEW_TABLES)/flat_$$corner.tsv -nt $(VIEW_DATABASE) ] \
	     && [ $(VIEW_TABLES)/between_flat_$$corner.tsv -nt $(VIEW_DATABASE) ]; then \
	    echo "views-check: $$corner flat figures at the same points are in $(VIEW_TABLES)"; \
	    cp $(VIEW_TABLES)/flat_$$corner.tsv $(VIEWS_CHECK)/ports_flat_$$corner.tsv; \
	    cp $(VIEW_TABLES)/between_flat_$$corner.tsv $(VIEWS_CHECK)/between_flat_$$corner.tsv; \
	  else \
	    for sweep in lines:points:ports diagonal:between:between; do \
	      set -- $$(echo $$sweep | tr : ' '); \
	      VIEW_DERATES=$(VIEW_DERATES) VIEW_KIND=flat VIEW_CORNER=$$corner VIEW_DATABASE=$(VIEW_DATABASE) \
	      VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$$corner.spef VIEW_SDC=$(CURDIR)/flow/views.sdc PORT_SWEEP=$$1 \
	      PORT_POINTS=$(VIEWS_CHECK)/$${2}_$$corner.tsv PORT_TIMING_OUT=$(VIEWS_CHECK)/$${3}_flat_$$corner.tsv \
	        $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=$${3}_flat_$$corner \
	        > $(VIEWS_CHECK)/$${3}_flat_$$corner.log 2>&1 || failed="$$failed $${3}_flat_$$corner"; \
	    done; \
	  fi; \
	  for sweep in lines:points:ports diagonal:between:between; do \
	    set -- $$(echo $$sweep | tr : ' '); \
	    VIEW_DERATES=$(VIEW_DERATES) VIEW_KIND=model VIEW_CORNER=$$corner \
	    VIEW_LIB=$(VIEW_CHECK_LIB_DIR)/dabchick_enc_$$corner.lib \
	    VIEW_WRAPPER=$(VIEWS_CHECK)/one.v VIEW_SDC=$(CURDIR)/flow/views.sdc PORT_SWEEP=$$1 \
	    PORT_POINTS=$(VIEWS_CHECK)/$${2}_$$corner.tsv PORT_TIMING_OUT=$(VIEWS_CHECK)/$${3}_model_$$corner.tsv \
	      $(VIEW_STA) scripts/port_timing.tcl \
	      > $(VIEWS_CHECK)/$${3}_model_$$corner.log 2>&1 || failed="$$failed $${3}_model_$$corner"; \
	  done; \
	  $(PYTHON) scripts/compare_views.py --corner $$corner --points $(VIEWS_CHECK)/points_$$corner.tsv \
	    --flat $(VIEWS_CHECK)/ports_flat_$$corner.tsv --model $(VIEWS_CHECK)/ports_model_$$corner.tsv \
	    || failed="$$failed compare_$$corner"; \
	  $(PYTHON) scripts/compare_views.py --corner $$corner --between --points $(VIEWS_CHECK)/between_$$corner.tsv \
	    --flat $(VIEWS_CHECK)/between_flat_$$corner.tsv --model $(VIEWS_CHECK)/between_model_$$corner.tsv \
	    || failed="$$failed between_$$corner"; \
	done; \
	for corner in slow fast; do \
	  libs="$$(case $$corner in slow) echo '$(VIEW_LIBS_slow)';; fast) echo '$(VIEW_LIBS_fast)';; esac)"; \
	  VIEW_KIND=model VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	  VIEW_LIB=$(VIEW_CHECK_LIB_DIR)/dabchick_enc_$$corner.lib \
	  VIEW_PAIR=$(VIEWS_CHECK)/pair.v VIEW_SDC=$(CURDIR)/flow/pair.sdc VIEW_PAIR_SKEW=$(VIEW_PAIR_SKEW) \
	  PAIR_TIMING_OUT=$(VIEWS_CHECK)/pair_model_$$corner.tsv \
	    $(VIEW_STA) scripts/pair_timing.tcl \
	    > $(VIEWS_CHECK)/pair_model_$$corner.log 2>&1 || failed="$$failed pair_model_$$corner"; \
	  $(PYTHON) scripts/view_netlists.py --netlist $(VIEWS_DIR)/dabchick_enc.v \
	    --spef $(VIEWS_DIR)/dabchick_enc_$$corner.spef --pair-spef $(VIEWS_CHECK)/pair_$$corner.spef \
	    || failed="$$failed pair_spef_$$corner"; \
	  VIEW_KIND=flat VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	  VIEW_NETLIST=$(VIEWS_DIR)/dabchick_enc.v VIEW_SPEF=$(VIEWS_DIR)/dabchick_enc_$$corner.spef \
	  VIEW_PAIR_SPEF=$(VIEWS_CHECK)/pair_$$corner.spef \
	  VIEW_PAIR=$(VIEWS_CHECK)/pair.v VIEW_SDC=$(CURDIR)/flow/pair.sdc VIEW_PAIR_SKEW=$(VIEW_PAIR_SKEW) \
	  PAIR_TIMING_OUT=$(VIEWS_CHECK)/pair_flat_$$corner.tsv \
	    $(VIEW_STA) scripts/pair_timing.tcl \
	    > $(VIEWS_CHECK)/pair_flat_$$corner.log 2>&1 || failed="$$failed pair_flat_$$corner"; \
	done; \
	$(PYTHON) scripts/pair_verdict.py --check $(VIEWS_CHECK) --skew $(VIEW_PAIR_SKEW) || failed="$$failed pair"; \
	for check in $(VIEW_CHECKS_MORE); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS CHECK PASS"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The slow model filled as release 1.0 filled it, from flat figures timed
# without derates and with the delays as timed. views-check at slow must
# find its setup and hold tables short of the derated flat figures.
VIEW_NOMINAL := $(SELFTEST_DIR)/views_nominal

.PHONY: bad-views-derate
OWN_CHECKS_BAD += views-derate

$(VIEW_NOMINAL)/flat_slow.tsv: $(VIEW_TABLES)/points_slow.tsv $(VIEWS_DIR)/dabchick_enc_slow.spef $(VIEW_DATABASE) \
                               scripts/port_timing.tcl flow/views.sdc
	mkdir -p $(@D)
	$(call view_corner_env,slow) VIEW_KIND=flat PORT_SWEEP=lines PORT_POINTS=$< PORT_TIMING_OUT=$@ \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=model_nominal_slow \
	  > $(VIEW_NOMINAL)/flat_slow.log 2>&1 || { tail -5 $(VIEW_NOMINAL)/flat_slow.log; rm -f $@; exit 1; }
	! grep -q "derate lines" $(VIEW_NOMINAL)/flat_slow.log

bad-views-derate:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views $(VIEW_BETWEEN) $(VIEW_NOMINAL)/flat_slow.tsv
	$(PYTHON) scripts/model_tables.py fill --base $(VIEW_TABLES)/base_slow.lib --points $(VIEW_TABLES)/points_slow.tsv \
	  --figures $(VIEW_NOMINAL)/flat_slow.tsv --out $(VIEW_NOMINAL)/dabchick_enc_slow.lib
	cp $(VIEWS_DIR)/dabchick_enc_fast.lib $(VIEW_NOMINAL)/
	$(EXPECT_FAIL) views-derate ") at slow, at the index points" $(SELFTEST_DIR)/views_derate.log -- \
	  $(MAKE) --no-print-directory views-check VIEW_CHECK_LIB_DIR=$(VIEW_NOMINAL) VIEW_CHECK_CORNERS=slow \
	  VIEWS_CHECK=$(SELFTEST_DIR)/views_check_nominal

# The slow model with one setup or hold entry moved by 4% of its flat
# figure, less than 5 ps (scripts/plant_view_miss.py). views-check at slow
# must print that entry beyond 3%.
VIEW_PERCENT := $(SELFTEST_DIR)/views_percent

.PHONY: bad-views-percent
OWN_CHECKS_BAD += views-percent

bad-views-percent:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views $(VIEW_BETWEEN)
	mkdir -p $(VIEW_PERCENT)
	$(PYTHON) scripts/plant_view_miss.py --lib $(VIEWS_DIR)/dabchick_enc_slow.lib \
	  --flat $(VIEW_TABLES)/flat_slow.tsv --out $(VIEW_PERCENT)/dabchick_enc_slow.lib \
	  --line $(VIEW_PERCENT)/expected_line.txt
	cp $(VIEWS_DIR)/dabchick_enc_fast.lib $(VIEW_PERCENT)/
	$(EXPECT_FAIL) views-percent "$$(cat $(VIEW_PERCENT)/expected_line.txt)" $(SELFTEST_DIR)/views_percent.log -- \
	  $(MAKE) --no-print-directory views-check VIEW_CHECK_LIB_DIR=$(VIEW_PERCENT) VIEW_CHECK_CORNERS=slow \
	  VIEWS_CHECK=$(SELFTEST_DIR)/views_check_percent
