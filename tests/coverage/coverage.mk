# line and branch coverage of the RTL over the testbench runs and the engine and lane unit tests
COVERAGE_DIR ?= build/coverage

.PHONY: coverage
coverage:
	$(PYTHON) scripts/coverage.py --build $(COVERAGE_DIR) --threads $(THREADS)
