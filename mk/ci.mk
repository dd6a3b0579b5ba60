# ============================================================================
# ci.mk    Continuous-integration target
# ============================================================================

SIGNOFF_CONFIG := signoff/dabchick_enc.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff-function

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/function -j 8

ci: model-test signoff-function
