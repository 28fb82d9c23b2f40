# Kushtia-PCE phase-coherence engine

PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 8

.PHONY: all test model-test cases bench lint signoff-ci signoff-early check-floorplan signoff clean

all: test

# Model unit tests and every testbench run
test: model-test bench

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Regenerate the vector cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

bench:
	bash scripts/run_bench.sh

lint:
	bash scripts/run_lint.sh

# Sign-off groups that need only the sources
signoff-ci:
	$(SIGNOFF) run signoff/pce.toml --only lock,design,bench,mutants,coverage

include flow/flow.mk
include tests/checks.mk

clean:
	rm -rf build/bench build/lint
