# ============================================================================
# layers.mk    The chip's layers stay free over the block
# ============================================================================

# The kit's density deck holds TopMetal2 to a global minimum of 25%
# (TM2.c) over the block alone, while the block leaves TopMetal2 to the
# chip. This check stands in for that rule: the final GDS holds no shape
# on TopMetal2 or TopVia2 (scripts/top_layer_check.py). Like clock-check,
# it reads whatever final GDS is there and fails if there is none.
TOP_LAYER_GDS ?= $(ECO_RESULTS)/6_final.gds

.PHONY: top-layer-check bad-top-layer-check

top-layer-check:
	$(PYTHON) scripts/top_layer_check.py --gds $(TOP_LAYER_GDS)

# The final GDS with one 10 um TopMetal2 box added in the top cell.
bad-top-layer-check:
	mkdir -p $(SELFTEST_DIR)
	$(PYTHON) scripts/plant_shape.py --gds $(TOP_LAYER_GDS) --out $(SELFTEST_DIR)/top_layer_bad.gds \
	  --layer 134/0 --box 100,100,110,110
	$(EXPECT_FAIL) top-layer-check "FOUND TopMetal2 134/0: 1 shapes" $(SELFTEST_DIR)/top_layer_check.log -- \
	  $(MAKE) --no-print-directory top-layer-check TOP_LAYER_GDS=$(SELFTEST_DIR)/top_layer_bad.gds
	rm -f $(SELFTEST_DIR)/top_layer_bad.gds
