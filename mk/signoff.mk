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
# fails at the end if any did.
own-checks: eco
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(SIGNOFF_NETLIST) \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory x-check || failed="$$failed x-check"; \
	$(MAKE) --no-print-directory clock-check || failed="$$failed clock-check"; \
	$(MAKE) --no-print-directory check-floorplan \
	  CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory formal || failed="$$failed formal"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# The flow rebuilds what changed up to the ECO, then the sign-off command judges the
# result and the own checks follow, whatever its verdict, first on the
# design and then each on its bad input (mk/selftest.mk). The hand-off
# views are written and checked last.
signoff: eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status
