# ============================================================================
# model.mk    Reference model cases and self-test
# ============================================================================

.PHONY: cases model-test

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py
