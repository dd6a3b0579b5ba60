# ============================================================================
# signoff.mk    Whole rebuild, sign-off run and the project's own checks
# ============================================================================

SIGNOFF_OUT     ?= $(BUILD)/signoff/full
SIGNOFF_CORES   ?= 8
SIGNOFF_NETLIST  = $(ECO_RESULTS)/6_final.v
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS    ?=

.PHONY: signoff own-checks

# Every own check runs even when an earlier one fails, and the target
# fails at the end if any did. Other make files add checks that take no
# arguments to OWN_CHECKS_MORE.
OWN_CHECKS_MORE +=

own-checks: eco
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(SIGNOFF_NETLIST) \
	  SCAN_VIEW=$(VIEWS_DIR)/dabchick_enc_scan.stil || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory x-check || failed="$$failed x-check"; \
	$(MAKE) --no-print-directory clock-check || failed="$$failed clock-check"; \
	$(MAKE) --no-print-directory check-floorplan \
	  CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory formal || failed="$$failed formal"; \
	$(MAKE) --no-print-directory abutment-check || failed="$$failed abutment-check"; \
	$(MAKE) --no-print-directory top-layer-check || failed="$$failed top-layer-check"; \
	for check in $(OWN_CHECKS_MORE); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# The flow rebuilds what changed up to the ECO, then the sign-off command
# judges the result. Release 1.1 is built on that database beside it, and
# signed off with its own checks once built (mk/release_1_1.mk). The hand-off views, the own checks and their bad
# inputs run beside it in two lines, whatever its verdict, and their output
# is printed once the command has finished. One line checks the views and
# then the bad inputs that read them, the other runs the own checks and
# the remaining bad inputs. The files that both lines read are made first,
# and the flat timing of the views and of their bad input side by side.
SIGNOFF_SIDE_LOG  ?= $(CURDIR)/$(BUILD)/signoff/side_checks.log
SIGNOFF_RELEASE_LOG ?= $(CURDIR)/$(BUILD)/signoff/release_1_1.log
SIGNOFF_VIEW_BADS := views-check views-derate views-percent

signoff: eco
	@mkdir -p $(dir $(SIGNOFF_SIDE_LOG)); status=0; \
	( side=0; \
	  $(MAKE) --no-print-directory FLOW_FROZEN=1 $(VIEWS_DIR)/dabchick_enc_scan.stil \
	    $(VIEWS_DIR)/dabchick_enc.lef $(ANTENNA_DEF) || side=1; \
	  ( views=0; \
	    $(MAKE) --no-print-directory FLOW_FROZEN=1 -j$(VIEW_JOBS) views $(VIEW_BETWEEN) \
	      $(VIEW_NOMINAL)/flat_slow.tsv || views=1; \
	    $(MAKE) --no-print-directory FLOW_FROZEN=1 views-check || views=1; \
	    $(MAKE) --no-print-directory FLOW_FROZEN=1 own-checks-bad \
	      OWN_CHECKS_BAD_RUN="$(SIGNOFF_VIEW_BADS)" || views=1; \
	    exit $$views ) > $(SIGNOFF_SIDE_LOG).views 2>&1 & views_pid=$$!; \
	  $(MAKE) --no-print-directory FLOW_FROZEN=1 own-checks || side=1; \
	  $(MAKE) --no-print-directory FLOW_FROZEN=1 own-checks-bad \
	    OWN_CHECKS_BAD_RUN="$(filter-out $(SIGNOFF_VIEW_BADS),$(OWN_CHECKS_BAD))" || side=1; \
	  wait $$views_pid || side=1; \
	  cat $(SIGNOFF_SIDE_LOG).views; \
	  exit $$side ) > $(SIGNOFF_SIDE_LOG) 2>&1 & side_pid=$$!; \
	$(MAKE) --no-print-directory signoff-1-1 > $(SIGNOFF_RELEASE_LOG) 2>&1 & release_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side_pid || status=1; \
	wait $$release_pid || status=1; \
	cat $(SIGNOFF_SIDE_LOG) $(SIGNOFF_RELEASE_LOG); \
	grep -h "^VIEWS CHECK\|^OWN CHECKS\|^SIGNOFF" $(SIGNOFF_SIDE_LOG) $(SIGNOFF_RELEASE_LOG); \
	exit $$status
