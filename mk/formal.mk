# ============================================================================
# formal.mk    Induction proof of the row_lift feed mutant
# ============================================================================

FORMAL_DIR     ?= $(CURDIR)/$(BUILD)/formal
FORMAL_SECONDS ?= 600
FORMAL_TERM    ?= active & from_buffer
FORMAL_TASKS   ?= proof reach
FORMAL_MUTANT   = $(FORMAL_DIR)/row_lift_mutant.sv

.PHONY: formal formal-bad bad-formal-mutant bad-formal-start

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# A task passes only on sby's PASS line, and the proof task also needs its
# k-induction line, so a base case alone, an undecided induction, a time-out
# or a crash all fail. MAKEFLAGS is dropped because sby reads it for a job
# server and cannot parse the quote of a mutated term in it.
formal:
	mkdir -p $(FORMAL_DIR)
	$(PYTHON) formal/mutate_row_lift.py rtl/row_lift.sv $(FORMAL_MUTANT) --term "$(FORMAL_TERM)"
	@status=0; \
	for task in $(FORMAL_TASKS); do \
	  log=$(FORMAL_DIR)/$$task.log; \
	  start=$$(date +%s); \
	  ( cd formal && env -u MAKEFLAGS -u MFLAGS FORMAL_MUTANT=$(FORMAL_MUTANT) \
	    timeout $(FORMAL_SECONDS) sby -f -j 1 -d $(FORMAL_DIR)/$$task feed_miter.sby $$task \
	  ) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 124 ]; then \
	    verdict="timed out after $(FORMAL_SECONDS) s"; \
	  elif [ $$code -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $$log; then \
	    verdict="$$(grep -m 1 -o 'DONE (.*' $$log || echo "sby exit $$code, no DONE line")"; \
	  elif [ $$task = proof ] && ! grep -q "successful proof by k-induction" $$log; then \
	    verdict="no k-induction line"; \
	  else \
	    verdict=""; \
	  fi; \
	  if [ -z "$$verdict" ]; then \
	    echo "FORMAL PASS  $$task  $$seconds s"; \
	  else \
	    echo "FORMAL FAIL  $$task  $$seconds s: $$verdict (log $$log)"; \
	    grep -o "returned .*\|failed assertion .*\|unreached cover statements:\|ERROR.*" $$log | sort -u; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A mutant that feeds with no word held must break the miter, and starts
# taken from a free input instead of the slice control must give a
# counterexample from reset.
bad-formal-mutant:
	scripts/expect_fail.sh formal "failed assertion feed_miter.same_state" \
	  $(FORMAL_DIR)/bad_mutant.log -- \
	  $(MAKE) --no-print-directory formal FORMAL_TASKS=proof \
	  FORMAL_TERM="(held_words != 2'd0)" FORMAL_DIR=$(FORMAL_DIR)/bad_mutant

bad-formal-start:
	scripts/expect_fail.sh formal "returned FAIL for basecase" \
	  $(FORMAL_DIR)/bad_start.log -- \
	  $(MAKE) --no-print-directory formal FORMAL_TASKS=free_start \
	  FORMAL_DIR=$(FORMAL_DIR)/bad_start

formal-bad: bad-formal-mutant bad-formal-start
