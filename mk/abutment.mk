# ============================================================================
# abutment.mk    Two abutted instances checked across their seam
# ============================================================================

# The final GDS twice in a row, with no gap. Every chain pin of the east
# instance must meet its partner of the west instance edge to edge, and
# the kit's DRC must find nothing in a window across the seam that the two
# instances set apart do not have. Like clock-check, it reads whatever
# final GDS is there and fails if there is none.
ABUT_GDS    ?= $(ECO_RESULTS)/6_final.gds
ABUT_DIR    ?= $(CURDIR)/$(BUILD)/abutment
ABUT_CORES  ?= 3
ABUT_OFFSET ?= 0
ABUT_RULES  ?= extra
ABUT_ARGS   ?=

.PHONY: abutment-check bad-abutment-check

abutment-check:
	mkdir -p $(ABUT_DIR)
	$(PYTHON) scripts/abut_pair.py --gds $(ABUT_GDS) --out $(ABUT_DIR) --cores $(ABUT_CORES) \
	  --offset $(ABUT_OFFSET) --rules $(ABUT_RULES) $(ABUT_ARGS) 2>&1 | tee $(ABUT_DIR)/abutment_check.log; \
	  exit $${PIPESTATUS[0]}

# Three bad pairs. Overlapped by 2.5 um, the Metal3 chain wires of the two
# instances come within 0.17 um of each other, which the main rules catch.
# Overlapped or apart by 1 um, only the chain pins miss each other, because
# nothing else comes within 1 um of an edge, so DRC is not run on them.
bad-abutment-check:
	$(EXPECT_FAIL) abutment-check "SEAM MARKER M3.b" $(SELFTEST_DIR)/abutment_overlap.log -- \
	  $(MAKE) --no-print-directory abutment-check ABUT_OFFSET=-2.5 ABUT_RULES=main \
	  ABUT_DIR=$(SELFTEST_DIR)/abutment_overlap
	$(EXPECT_FAIL) abutment-check "PIN MISS west_pix_data[0] overlaps east_pix_data[0] by 1.000 um" \
	  $(SELFTEST_DIR)/abutment_pin_overlap.log -- \
	  $(MAKE) --no-print-directory abutment-check ABUT_OFFSET=-1 ABUT_ARGS=--no-drc \
	  ABUT_DIR=$(SELFTEST_DIR)/abutment_pin_overlap
	$(EXPECT_FAIL) abutment-check "PIN MISS west_pix_data[0] is 1.000 um from east_pix_data[0]" \
	  $(SELFTEST_DIR)/abutment_gap.log -- \
	  $(MAKE) --no-print-directory abutment-check ABUT_OFFSET=1 ABUT_ARGS=--no-drc \
	  ABUT_DIR=$(SELFTEST_DIR)/abutment_gap
