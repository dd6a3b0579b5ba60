# ============================================================================
# views_antenna.mk    Antenna figures of the LEF view
# ============================================================================

# The LEF view is the abstract that write_abstract_lef gives.
$(VIEWS_DIR)/dabchick_enc.lef: $(VIEW_TABLES)/abstract.lef
	cp $< $@
