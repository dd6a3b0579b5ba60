# ============================================================================
# release_1_1.mk    Release 1.1 as a functional ECO on the routed database
# ============================================================================

ECO11_VARIANT   = eco_1_1
ECO11_PATCH     = eco/release_1_1.patch
ECO11_SOURCE    = $(BUILD)/eco/source
ECO11_WORK      = $(CURDIR)/$(BUILD)/eco/work
ECO11_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/dabchick_enc/$(ECO11_VARIANT)
ECO11_LOGS      = $(FLOW_WORK)/logs/ihp-sg13g2/dabchick_enc/$(ECO11_VARIANT)
ECO11_STAMPS    = $(FLOW_WORK)/stamps/$(ECO11_VARIANT)
ECO11_ORFS      = $(ORFS) FLOW_VARIANT=$(ECO11_VARIANT)

# The copy holds everything that its own make needs for the bench runs.
ECO11_COPIED    = rtl tb model tests formal design.json Makefile mk scripts flow constraints
ECO11_RTL       = $(addprefix $(CURDIR)/$(ECO11_SOURCE)/,$(shell $(PYTHON) -c \
                    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(ECO11_SOURCE)/design.json))

ECO11_LIBERTY   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_MASTERS   ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR       ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram

ECO11_PATCH_IN  = flow/eco_dump.tcl flow/eco_patch.py
ECO11_LAYOUT_IN = flow/eco_functional.tcl flow/eco_access.tcl flow/diodes.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl \
                  $(FLOW_FILL_IN)

.PHONY: eco-source eco-synth eco-patch eco-layout release-1-1

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------

$(ECO11_STAMPS)/source.sum: flow-force
	@$(call flow_sum,sha1sum $(ECO11_PATCH) $$(find $(ECO11_COPIED) -type f | LC_ALL=C sort))

# The copy holds the flow and checks too, so synthesis follows the patched
# RTL alone.
$(ECO11_STAMPS)/synth.sum: $(ECO11_STAMPS)/source flow-force
	@$(call flow_sum,yosys -V; openroad -version; cd $(ECO11_SOURCE) && sha1sum design.json \
	  $$(find rtl -type f | LC_ALL=C sort); cd $(CURDIR) && sha1sum $(filter-out $(FLOW_RTL),$(FLOW_SYNTH_IN)))

$(ECO11_STAMPS)/patch.sum: $(ECO11_STAMPS)/synth.sum $(FLOW_STAMPS)/fill.sum flow-force
	@$(call flow_sum,cat $(filter %.sum,$^); sha1sum $(ECO11_PATCH_IN))

$(ECO11_STAMPS)/layout.sum: $(ECO11_STAMPS)/patch.sum flow-force
	@$(call flow_sum,cat $<; sha1sum $(ECO11_LAYOUT_IN))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The patch applies to a copy of the release 1.0.1 sources, which stay as
# they are.
$(ECO11_STAMPS)/source: $(ECO11_STAMPS)/source.sum \
                        $(if $(wildcard $(ECO11_SOURCE)/design.json),,flow-force)
	rm -rf $(ECO11_SOURCE)
	mkdir -p $(ECO11_SOURCE)
	cp -r $(ECO11_COPIED) $(ECO11_SOURCE)/
	patch -p1 -s -d $(ECO11_SOURCE) --no-backup-if-mismatch < $(ECO11_PATCH)
	$(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); p=sys.argv[2]+"/"; \
	  d["files"]=[p+f for f in d["files"]]; d["bench"]["files"]=[p+f for f in d["bench"]["files"]]; \
	  d["model"]=p+d["model"]; json.dump(d,open(sys.argv[3],"w"),indent=2)' \
	  $(ECO11_SOURCE)/design.json $(ECO11_SOURCE) $(BUILD)/eco/design_1_1.json
	touch $@

# The patched RTL goes through the flow's own synthesis.
$(ECO11_STAMPS)/synth: $(ECO11_STAMPS)/synth.sum \
                       $(if $(wildcard $(ECO11_RESULTS)/1_2_yosys.v),,flow-force) | $(ECO11_STAMPS)/source
	$(ECO11_ORFS) clean_synth
	$(ECO11_ORFS) VERILOG_FILES="$(ECO11_RTL)" synth
	touch $@

# Both netlists as text, and the patch from their comparison
$(ECO11_STAMPS)/patch: $(ECO11_STAMPS)/patch.sum $(ECO11_STAMPS)/synth $(FLOW_STAMPS)/fill \
                       $(if $(wildcard $(ECO11_WORK)/patch.tcl),,flow-force)
	rm -rf $(ECO11_WORK)
	mkdir -p $(ECO11_WORK)/proof $(ECO11_LOGS)
	ECO_DUMP_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_DUMP_FILE=$(ECO11_WORK)/start.tsv \
	  openroad -threads 1 -no_init -no_splash -exit flow/eco_dump.tcl > $(ECO11_LOGS)/7_dump_start.log 2>&1
	ECO_DUMP_DATABASE=$(ECO11_RESULTS)/1_synth.odb ECO_DUMP_FILE=$(ECO11_WORK)/patched.tsv \
	  openroad -threads 1 -no_init -no_splash -exit flow/eco_dump.tcl > $(ECO11_LOGS)/7_dump_patched.log 2>&1
	$(PYTHON) flow/eco_patch.py --database $(ECO11_WORK)/start.tsv --patched $(ECO11_WORK)/patched.tsv \
	  --liberty $(ECO11_LIBERTY) --chains $(ECO_RESULTS)/scan_chains.txt \
	  --chains-out $(ECO11_WORK)/scan_chains.txt --tcl $(ECO11_WORK)/patch.tcl \
	  --report $(ECO11_WORK)/patch.json --folder $(ECO11_WORK)/proof \
	  --frozen $(ECO11_WORK)/frozen_1_1.toml \
	  2>&1 | tee $(ECO11_LOGS)/7_patch.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# The patch placed, repaired and routed on a copy of the routed database,
# then the final report, the GDS and its fill as the flow makes them
$(ECO11_STAMPS)/layout: $(ECO11_STAMPS)/layout.sum $(ECO11_STAMPS)/patch \
                        $(if $(wildcard $(ECO11_RESULTS)/6_final.gds),,flow-force)
	rm -f $(ECO11_RESULTS)/6_*
	cp $(ECO_RESULTS)/6_final.odb $(ECO11_RESULTS)/6_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO11_RESULTS)/6_start.spef
	ECO_PATCH_TCL=$(ECO11_WORK)/patch.tcl \
	  $(ECO11_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=7_eco_1_1
	$(PYTHON) flow/eco_splice.py rects --def $(ECO11_RESULTS)/6_eco_patched.def \
	  --out $(ECO11_RESULTS)/6_eco_held.tsv
	touch $(ECO11_RESULTS)/6_eco_released.txt
	for round in 1 2 3; do \
	  ECO_ROUTE_DEF=$(ECO11_RESULTS)/6_eco_patched.def ECO_ROUTE_RECTS=$(ECO11_RESULTS)/6_eco_held.tsv \
	  ECO_ROUTE_RELEASE=$(ECO11_RESULTS)/6_eco_released.txt ECO_ROUTE_OUT=$(ECO11_RESULTS)/6_eco_scratch.def \
	  ECO_ROUTE_GUIDES=$(ECO11_RESULTS)/6_eco.guide \
	    $(ECO11_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_1_1_route_$$round \
	    > /dev/null || true; \
	  test -f $(ECO11_RESULTS)/6_eco_scratch.def && break; \
	done; \
	test -f $(ECO11_RESULTS)/6_eco_scratch.def || { tail -5 $(ECO11_LOGS)/7_eco_1_1_route_$$round.log; exit 1; }
	$(PYTHON) flow/eco_splice.py splice --def $(ECO11_RESULTS)/6_eco_patched.def \
	  --routed $(ECO11_RESULTS)/6_eco_scratch.def --released $(ECO11_RESULTS)/6_eco_released.txt \
	  --out $(ECO11_RESULTS)/6_eco_routed.def
	ECO_FINAL_DEF=$(ECO11_RESULTS)/6_eco_routed.def ECO_FINAL_FILL=$(ECO11_RESULTS)/6_eco_fill.tsv \
	  $(ECO11_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=7_eco_1_1_final
	cp $(ECO11_RESULTS)/6_start.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	cp $(ECO11_RESULTS)/6_start.sdc $(ECO11_RESULTS)/6_final.sdc
	cp $(ECO11_WORK)/scan_chains.txt $(ECO11_RESULTS)/scan_chains.txt
	$(ECO11_ORFS) do-6_report
	$(ECO11_ORFS) do-gds
	rm $(ECO11_RESULTS)/6_final.gds
	FILL_DATABASE=$(ECO11_RESULTS)/6_final.odb FILL_SHAPES=$(ECO11_RESULTS)/6_final.fill \
	  openroad -threads 1 -no_init -no_splash -exit flow/metal_fill.tcl \
	  > $(ECO11_LOGS)/6_fill.log 2>&1 || { tail -5 $(ECO11_LOGS)/6_fill.log; exit 1; }
	FILL_SOURCE=$(ECO11_RESULTS)/6_1_merged.gds FILL_GDS=$(ECO11_RESULTS)/6_2_fill.gds \
	FILL_SHAPES=$(ECO11_RESULTS)/6_final.fill FILL_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  klayout -b -r flow/metal_fill.py \
	  > $(ECO11_LOGS)/6_fill_gds.log 2>&1 || { tail -5 $(ECO11_LOGS)/6_fill_gds.log; exit 1; }
	FILL_GDS=$(ECO11_RESULTS)/6_2_fill.gds klayout -b -r flow/activ_fill.py \
	  > $(ECO11_LOGS)/6_fill_activ.log 2>&1 || { tail -5 $(ECO11_LOGS)/6_fill_activ.log; exit 1; }
	mv $(ECO11_RESULTS)/6_2_fill.gds $(ECO11_RESULTS)/6_final.gds
	touch $@

ifeq ($(FLOW_FROZEN),1)
eco-source eco-synth eco-patch eco-layout release-1-1:
	@test -f $(ECO11_RESULTS)/6_final.gds && test -f $(ECO11_SOURCE)/design.json \
	  || { echo "FLOW_FROZEN: the ECO's results are missing"; exit 1; }
else
eco-source: $(ECO11_STAMPS)/source
eco-synth: $(ECO11_STAMPS)/synth
eco-patch: $(ECO11_STAMPS)/patch
eco-layout: $(ECO11_STAMPS)/layout
release-1-1: $(ECO11_STAMPS)/layout
endif

# ----------------------------------------------------------------------------
# Checks and sign-off of release 1.1
# ----------------------------------------------------------------------------

# The patched copy runs the project's own checks and views on the ECO's
# results, in a build folder of its own beside the copy.
ECO11_IN_COPY   = $(MAKE) --no-print-directory -C $(ECO11_SOURCE) BUILD=../checks FLOW_FROZEN=1 \
                    ECO_RESULTS=$(ECO11_RESULTS) FLOW_RESULTS=$(FLOW_RESULTS)
ECO11_CHECKS    = $(realpath $(ECO11_SOURCE))/../checks
ECO11_VIEWS     = $(ECO11_CHECKS)/views
ECO11_SIDE_LOG  = $(CURDIR)/$(BUILD)/signoff/side_checks_1_1.log
ECO11_OUT      ?= $(BUILD)/signoff/release_1_1
ECO11_CORES    ?= $(SIGNOFF_CORES)

.PHONY: checks-1-1 signoff-1-1

checks-1-1: release-1-1
	@status=0; \
	$(ECO11_IN_COPY) $(ECO11_VIEWS)/dabchick_enc_scan.stil $(ECO11_VIEWS)/dabchick_enc.lef \
	  $(ECO11_CHECKS)/view_tables/antenna_check.def || status=1; \
	( views=0; \
	  $(ECO11_IN_COPY) -j$(VIEW_JOBS) views || views=1; \
	  $(ECO11_IN_COPY) views-check || views=1; \
	  exit $$views ) > $(ECO11_SIDE_LOG).views 2>&1 & views_pid=$$!; \
	$(ECO11_IN_COPY) own-checks || status=1; \
	wait $$views_pid || status=1; \
	cat $(ECO11_SIDE_LOG).views; \
	exit $$status

# The sign-off command judges release 1.1 while its checks run beside it.
signoff-1-1: release-1-1
	@mkdir -p $(dir $(ECO11_SIDE_LOG)); status=0; \
	$(MAKE) --no-print-directory FLOW_FROZEN=1 checks-1-1 > $(ECO11_SIDE_LOG) 2>&1 & side_pid=$$!; \
	signoff run signoff/dabchick_enc_1_1.toml --out $(ECO11_OUT) -j $(ECO11_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side_pid || status=1; \
	cat $(ECO11_SIDE_LOG); \
	grep -h "^VIEWS CHECK\|^OWN CHECKS" $(ECO11_SIDE_LOG); \
	exit $$status

# Picture of the changed area from the ECO's GDS, without a flow run under it
.PHONY: eco-image eco-cells eco-paths
eco-cells:
	$(PYTHON) -c "import json, sys; print(*json.load(open(sys.argv[1]))['reused_cells'].values(), sep='\n')" \
	  $(ECO11_WORK)/patch.json > $(ECO11_WORK)/reused_cells.txt
	ECO_DATABASE=$(ECO11_RESULTS)/6_final.odb ECO_START_DUMP=$(ECO11_WORK)/start.tsv \
	ECO_REUSED=$(ECO11_WORK)/reused_cells.txt \
	ECO_CELLS=$(ECO11_WORK)/new_cells.txt \
	  openroad -threads 1 -no_init -no_splash -exit flow/eco_cells.tcl > $(ECO11_WORK)/new_cells.log 2>&1

eco-image: eco-cells
	FLOW_GDS=$(ECO11_RESULTS)/6_final.gds ECO_CELLS=$(ECO11_WORK)/new_cells.txt \
	FLOW_IMAGE=$(ECO11_WORK)/eco_area.png klayout -b -r flow/eco_image.py

# Function checks of the sign-off command on the patched sources, for CI
.PHONY: signoff-function-1-1
signoff-function-1-1: eco-source
	signoff run signoff/dabchick_enc_1_1.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/function_1_1 -j 8

# Worst setup path at slow and worst hold path at fast through the new
# cells, with the parasitics of the ECO's sign-off run, for the run record
eco-paths: eco-cells
	@for run in "slow_1p08V_125C slow_1p08V_125C max" "fast_1p32V_m40C fast_1p32V_m55C min"; do \
	  set -- $$run; \
	  ECO_PATHS_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$1.lib $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_$$2.lib)" \
	  ECO_PATHS_DATABASE=$(ECO11_RESULTS)/6_final.odb ECO_PATHS_SPEF=$(ECO11_OUT)/parasitics/$$1.spef \
	  ECO_PATHS_SDC=constraints/func.sdc ECO_PATHS_CELLS=$(ECO11_WORK)/new_cells.txt ECO_PATHS_CHECK=$$3 \
	    openroad -threads 4 -no_init -no_splash -exit flow/eco_paths.tcl > $(ECO11_WORK)/paths_$$3.txt 2>&1 \
	    || { tail -5 $(ECO11_WORK)/paths_$$3.txt; exit 1; }; \
	  grep -q "^ECO PATHS: worst path of the design" $(ECO11_WORK)/paths_$$3.txt \
	    || { echo "eco-paths: report of $$3 incomplete"; exit 1; }; \
	  echo "eco-paths: $(ECO11_WORK)/paths_$$3.txt"; \
	done

# The patch's equivalence proof on a bad input: two small netlists whose
# unequal pairs must stay unproven (scripts/eco_proof_bad.py)
.PHONY: bad-eco-proof
bad-eco-proof:
	$(PYTHON) scripts/eco_proof_bad.py $(firstword $(ECO11_LIBERTY)) $(CURDIR)/$(BUILD)/selftest/eco_proof

OWN_CHECKS_BAD += eco-proof

# The DEF splice of the ECO's routing on good and bad inputs
.PHONY: bad-eco-splice
bad-eco-splice:
	scripts/eco_splice_bad.sh $(CURDIR)/$(BUILD)/selftest/eco_splice

OWN_CHECKS_BAD += eco-splice
