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

# Rebuild both revisions and sign them off: the base through its ECO, then its sign-off beside the
# trimmed ECO, which starts from the base's final database, then the trimmed revision's sign-off, the
# views of both, and the project's own checks on each final database. Every check runs even when one
# before it fails. Only SIGNOFF PASS counts as a pass, since an OPEN verdict also exits with 0.
PCE_FINAL_DATABASE = $(PCE_BUILD)/$(PCE_ECO_RESULTS)/6_final.odb
PCE_TRIM_FINAL_DATABASE = $(PCE_TRIM_DIR)/$(PCE_ECO_RESULTS)/6_final.odb
PCE_SIGNOFF_SUMMARY = build/signoff/summary.txt

signoff_check = echo "== $(1)"; if $(2); then echo "pass  $(1)" >> $(PCE_SIGNOFF_SUMMARY); \
  else echo "FAIL  $(1)" >> $(PCE_SIGNOFF_SUMMARY); fi

.PHONY: signoff-base signoff-trim
signoff-base:
	@$(call signoff_check,signoff run signoff/pce.toml,$(SIGNOFF) run signoff/pce.toml -j $(NUM_CORES) -D flow=$(PCE_BUILD) \
	  -D variant=eco $(SIGNOFF_ARGS) && grep -qs '"verdict": "PASS"' build/signoff/pce/report.json)

signoff-trim:
	@$(call signoff_check,signoff run signoff/pce_trim.toml,$(SIGNOFF) run signoff/pce_trim.toml -j $(NUM_CORES) \
	  -D flow=$(PCE_TRIM_DIR) -D base=$(PCE_BUILD) -D variant=eco $(SIGNOFF_ARGS) && \
	  grep -qs '"verdict": "PASS"' build/signoff/pce_trim/report.json)

signoff:
	@mkdir -p build/signoff && rm -f $(PCE_SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -j 2 signoff-base trim
	@test -s $(PCE_TRIM_FINAL_DATABASE) || echo "FAIL  trimmed ECO" >> $(PCE_SIGNOFF_SUMMARY)
	@test ! -s $(PCE_TRIM_FINAL_DATABASE) || $(MAKE) --no-print-directory signoff-trim
	@$(call signoff_check,views of both revisions,$(MAKE) --no-print-directory views \
	  PCE_BASE_SPEF=build/signoff/pce/parasitics PCE_TRIM_SPEF=build/signoff/pce_trim/parasitics)
	@$(call signoff_check,scan shift on the base final database,$(MAKE) --no-print-directory scan-check \
	  SCAN_DATABASE=$(PCE_FINAL_DATABASE))
	@$(call signoff_check,scan shift on the trimmed final database,$(MAKE) --no-print-directory scan-check \
	  SCAN_DATABASE=$(PCE_TRIM_FINAL_DATABASE))
	@$(call signoff_check,four-state reset check,$(MAKE) --no-print-directory xcheck)
	@$(call signoff_check,floorplan and scan plan on the base final database,$(MAKE) --no-print-directory \
	  check-floorplan FLOORPLAN_DATABASE=$(PCE_ECO_RESULTS)/6_final.odb)
	@$(call signoff_check,floorplan and scan plan on the trimmed final database,python3 scripts/check_floorplan.py \
	  $(PCE_TRIM_DIR) --revision trim --cell-area $(PCE_BUILD)/cell_area.txt --database $(PCE_ECO_RESULTS)/6_final.odb)
	@$(call signoff_check,pins of the kept edges,$(MAKE) --no-print-directory compare-pins)
	@echo "== summary"
	@cat $(PCE_SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(PCE_SIGNOFF_SUMMARY)

clean:
	rm -rf build/bench build/lint
