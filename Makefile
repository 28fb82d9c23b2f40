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
-include flow/ci.mk
-include flow/views.mk
-include eco/eco.mk

# Rebuild through GDS and the timing ECO, then run the full sign-off and the project's own checks on the
# final database, which is the ECO variant's. Every check runs even when one before it fails. Only
# SIGNOFF PASS counts as a pass, since an OPEN verdict also exits with 0.
PCE_FINAL_DATABASE = $(PCE_BUILD)/$(PCE_ECO_RESULTS)/6_final.odb
PCE_SIGNOFF_SUMMARY = build/signoff/summary.txt

signoff_check = echo "== $(1)"; if $(2); then echo "pass  $(1)" >> $(PCE_SIGNOFF_SUMMARY); \
  else echo "FAIL  $(1)" >> $(PCE_SIGNOFF_SUMMARY); fi

signoff: eco
	@mkdir -p build/signoff && rm -f $(PCE_SIGNOFF_SUMMARY)
	@$(call signoff_check,signoff run signoff/pce.toml,$(SIGNOFF) run signoff/pce.toml -j $(NUM_CORES) -D flow=$(PCE_BUILD) \
	  -D variant=eco $(SIGNOFF_ARGS) && \
	  grep -qs '"verdict": "PASS"' build/signoff/pce/report.json)
	@$(call signoff_check,scan shift on the final database,$(MAKE) --no-print-directory scan-check \
	  SCAN_DATABASE=$(PCE_FINAL_DATABASE))
	@$(call signoff_check,four-state reset check,$(MAKE) --no-print-directory xcheck)
	@$(call signoff_check,floorplan and scan plan on the final database,$(MAKE) --no-print-directory check-floorplan \
	  FLOORPLAN_DATABASE=$(PCE_ECO_RESULTS)/6_final.odb)
	@echo "== summary"
	@grep -os '"verdict": "[A-Z]*"' build/signoff/pce/report.json || echo "no sign-off report"
	@cat $(PCE_SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(PCE_SIGNOFF_SUMMARY)

clean:
	rm -rf build/bench build/lint
