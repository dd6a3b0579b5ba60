# ============================================================================
# views_scan.mk    STIL chain view of the final netlist
# ============================================================================

VIEW_FILES_MORE += $(VIEWS_DIR)/dabchick_enc_scan.stil

# The chains are traced through the final netlist from each scan_in pin to
# its scan_out pin, and the view is written only when they equal the
# flow's chain list cell for cell, with the same clock and edge.
$(VIEWS_DIR)/dabchick_enc_scan.stil: $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt \
                                     scripts/scan_view.py scripts/scan_shift_sim.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_view.py --netlist $< --chains $(ECO_RESULTS)/scan_chains.txt \
	  --models $(firstword $(SCAN_MODELS)) --out $@.part
	mv $@.part $@

# scan-sim and its bad inputs read the view (mk/scan.mk, mk/selftest.mk)
scan-sim: $(SCAN_VIEW)
bad-scan-sim: $(VIEWS_DIR)/dabchick_enc_scan.stil

# The view's cross-check, on a chain list whose 21st and 22nd cells of
# chain 5 are swapped
OWN_CHECKS_BAD += scan-view

.PHONY: bad-scan-view

bad-scan-view:
	mkdir -p $(SELFTEST_DIR)
	awk '$$1 == 5 && ++cell == 21 { held = $$0; next } { print } held != "" { print held; held = "" }' \
	  $(ECO_RESULTS)/scan_chains.txt > $(SELFTEST_DIR)/scan_chains_swapped.txt
	! cmp -s $(ECO_RESULTS)/scan_chains.txt $(SELFTEST_DIR)/scan_chains_swapped.txt
	$(EXPECT_FAIL) scan-view "SCAN VIEW chain 5 cell 20:" $(SELFTEST_DIR)/scan_view.log -- \
	  $(PYTHON) scripts/scan_view.py --netlist $(ECO_RESULTS)/6_final.v \
	  --chains $(SELFTEST_DIR)/scan_chains_swapped.txt --models $(firstword $(SCAN_MODELS)) \
	  --out $(SELFTEST_DIR)/scan_view.stil
