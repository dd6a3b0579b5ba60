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
# judges the result. The hand-off views, the own checks and their bad
# inputs run one after another beside it, whatever its verdict, and their
# output is printed once the command has finished. The views come first,
# because bad-views-check reads them.
SIGNOFF_SIDE_LOG ?= $(CURDIR)/$(BUILD)/signoff/side_checks.log

signoff: eco
	@mkdir -p $(dir $(SIGNOFF_SIDE_LOG)); status=0; \
	( side=0; \
	  $(MAKE) --no-print-directory views-check || side=1; \
	  $(MAKE) --no-print-directory own-checks || side=1; \
	  $(MAKE) --no-print-directory own-checks-bad || side=1; \
	  exit $$side ) > $(SIGNOFF_SIDE_LOG) 2>&1 & side_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side_pid || status=1; \
	cat $(SIGNOFF_SIDE_LOG); \
	grep -h "^VIEWS CHECK\|^OWN CHECKS" $(SIGNOFF_SIDE_LOG); \
	exit $$status
