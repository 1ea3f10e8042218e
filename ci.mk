# the checks that .ci/run makes on every landing, in order
CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/vdc.toml
CI_JOBS ?= 8

.PHONY: ci ci-model ci-signoff ci-flow ci-early ci-checks

ci: ci-model ci-signoff ci-flow ci-early ci-checks
	@echo "ci: every check passed"

# reference model and its generated cases
ci-model:
	$(PYTHON) -m pytest -q model

# lock, design, testbench and mutants, as sign-off judges them
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/signoff

# the flow at full size as far as it goes, with the floorplan and scan targets
ci-flow:
	$(MAKE) place check-floorplan THREADS=$(CI_JOBS)

# constraints and taps on the placed design
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS) --out $(CI_OUT)/early

# scan shift and four-state reset checks on the placed netlist
# make equiv is left out until it proves the four-engine netlist (see signoff/pending)
ci-checks: ci-flow
	$(MAKE) scan-sim xcheck THREADS=$(CI_JOBS)
