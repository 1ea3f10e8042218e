# the checks that .ci/run makes on every landing, in order
CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/vdc.toml
CI_JOBS ?= 8

.PHONY: ci ci-model ci-signoff ci-flow ci-early ci-checks ci-coverage

ci: ci-model ci-signoff ci-flow ci-early ci-checks ci-coverage
	@echo "ci: every check passed"

# reference model and its generated cases
ci-model:
	$(PYTHON) -m pytest -q model

# lock, design, testbench and mutants, as sign-off judges them, and the planted faults that the testbench must catch;
# then lock, design, testbench and faults of release 1.3, on the patched copy of the RTL and testbench
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,faults -j $(CI_JOBS) --out $(CI_OUT)/signoff
	$(MAKE) functional-src
	signoff run signoff/vdc_eco.toml --only lock,design,bench,faults -j $(CI_JOBS) --out $(CI_OUT)/signoff_eco

# the flow at full size through detailed routing to GDS, with the floorplan and scan targets, and the
# final database held to its constraints, macros, supplies, wires, router markers and slack; then the
# functional change of release 1.3 on that database, held to the same
ci-flow:
	$(MAKE) final check-floorplan check-flow THREADS=$(CI_JOBS)
	$(MAKE) functional-eco check-flow-functional THREADS=$(CI_JOBS)

# constraints and taps on the placed design
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS) --out $(CI_OUT)/early

# equivalence of the synthesized and final netlists with the RTL, and of release 1.3's with its patched RTL, scan shift and four-state reset
# checks on the final netlist, the clock, lane skew and SLVT targets, and each check on faulty inputs
ci-checks: ci-flow
	$(MAKE) equiv equiv-bad equiv-functional scan-sim xcheck scan-sim-bad xcheck-bad xcheck-gate-bad check-selftest THREADS=$(CI_JOBS)
	$(MAKE) -j 2 backend-checks THREADS=4

# line and branch coverage of the RTL
ci-coverage:
	$(MAKE) coverage THREADS=$(CI_JOBS)
