# ==============================================================================
# VERIFICATION
# ==============================================================================
VERIFY_BUILD := build/verify
SIGNOFF := signoff

# The bench, its coverage and its mutants, with the lock compared first.
.PHONY: bench
bench:
	@mkdir -p $(VERIFY_BUILD)
	$(SIGNOFF) run signoff/beam_engine.toml --only lock,design,bench,coverage,mutants \
		--out $(VERIFY_BUILD)/bench

# Testbench cases follow the reference model; a stale case fails here.
.PHONY: cases-check
cases-check:
	rm -rf $(VERIFY_BUILD)/cases
	mkdir -p $(VERIFY_BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(VERIFY_BUILD)/cases > $(VERIFY_BUILD)/cases.log
	diff -r $(VERIFY_BUILD)/cases tests/cases

# Four-state simulation: no control output is unknown once reset has acted.
.PHONY: reset-x
reset-x:
	bash tests/reset_x/run.sh

ci: bench cases-check reset-x
