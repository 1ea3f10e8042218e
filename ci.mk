# the checks that .ci/run makes on every landing
CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/vdc.toml
CI_JOBS ?= 8
CI_SIGNOFF_JOBS ?= 5
CI_ECO_JOBS ?= 3

# start and end of each step, for the run's time
ci_mark = @echo "ci: $(1) $@ $$(date -u +%H:%M:%S)"

.PHONY: ci ci-model ci-src ci-judged ci-layout ci-signoff ci-signoff-eco ci-flow ci-early ci-checks ci-coverage \
  ci-faults ci-faults-release ci-faults-eco

# the two configurations' testbench checks and the layout beside each other, each on its own pinned
# thread count; the planted faults copy the project and its build, so they wait until the layout has
# stopped writing
ci: ci-model ci-src
	$(call ci_mark,start)
	$(MAKE) -j 3 ci-judged ci-layout
	$(MAKE) ci-faults
	$(call ci_mark,end)
	@echo "ci: every check passed"

# reference model and its generated cases
ci-model:
	$(call ci_mark,start)
	$(PYTHON) -m pytest -q model
	$(call ci_mark,end)

# the patched copy of the functional change, made once ahead of the steps that read it
ci-src:
	$(MAKE) -j1 functional-src

# lock, design, testbench and mutants as sign-off judges them, for release 1.1, and lock, design and
# testbench for the functional change on the patched copy of the RTL and testbench; then coverage
ci-judged: ci-signoff ci-signoff-eco ci-coverage

ci-signoff:
	$(call ci_mark,start)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/signoff
	$(call ci_mark,end)

ci-signoff-eco:
	$(call ci_mark,start)
	signoff run signoff/vdc_eco.toml --only lock,design,bench -j $(CI_ECO_JOBS) --out $(CI_OUT)/signoff_eco
	$(call ci_mark,end)

# line and branch coverage of the RTL
ci-coverage: ci-signoff ci-signoff-eco
	$(call ci_mark,start)
	$(MAKE) -j1 coverage THREADS=$(CI_SIGNOFF_JOBS)
	$(call ci_mark,end)

# the flow at full size, then the checks of its results
ci-layout: ci-flow ci-early ci-checks

# the flow at full size through detailed routing to GDS, with the floorplan and scan targets, and the
# final database held to its constraints, macros, supplies, wires, router markers and slack; then the
# functional change on that database, held to the same. The timer sessions of the checks
# spend most of their time reading the parasitics on one thread, so four of them run at once
ci-flow:
	$(call ci_mark,start)
	$(MAKE) -j1 final THREADS=$(CI_JOBS)
	@sha256sum $(BUILD)/final/vdc.odb | cut -c1-16 | sed 's/^/ci: release 1.1 final database digest /'
	$(MAKE) -j 4 check-floorplan check-flow THREADS=2
	$(MAKE) -j1 functional-eco THREADS=$(CI_JOBS)
	$(MAKE) -j 4 check-flow-functional THREADS=2
	$(call ci_mark,end)

# constraints and taps on the placed design
ci-early: ci-flow
	$(call ci_mark,start)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS) --out $(CI_OUT)/early
	$(call ci_mark,end)

# equivalence of the synthesized and final netlists with the RTL, and of the functional change's with its patched RTL, scan shift and four-state reset
# checks on the final netlist, the clock, lane skew and SLVT targets, and each check on faulty inputs
ci-checks: ci-early
	$(call ci_mark,start)
	$(MAKE) -j1 equiv equiv-bad equiv-functional scan-sim xcheck scan-sim-bad xcheck-bad xcheck-gate-bad check-selftest THREADS=$(CI_JOBS)
	$(MAKE) -j 4 backend-checks THREADS=2
	$(call ci_mark,end)

# the planted faults that the testbench must catch, for both configurations at once
ci-faults:
	$(call ci_mark,start)
	$(MAKE) -j 2 ci-faults-release ci-faults-eco
	$(call ci_mark,end)

ci-faults-release:
	signoff run $(SIGNOFF_CONFIG) --only faults -j 4 --out $(CI_OUT)/faults

ci-faults-eco:
	signoff run signoff/vdc_eco.toml --only faults -j 4 --out $(CI_OUT)/faults_eco
