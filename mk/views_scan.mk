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
