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
-include eco/function.mk
include flow/fill.mk

# Rebuild both revisions and sign them off from a clean checkout. The base runs through its ECO alone
# (8 threads). The trimmed ECO then starts from the base's unfilled final database (10 threads), and
# beside it the base gets its fill, its views, its sign-off, release and density runs (5 threads) and
# the own checks on its filled final database. Once the trimmed ECO is done, its fill and views come
# first, since rebuilt compares the views; then its sign-off and release runs side by side (6 threads
# each) with the own checks on its filled final database, the pin comparison and the probes of the
# checks that read routed databases, and last its density run (8 threads). At most two DRC runs go at
# once, for memory. Every check runs even when one before it fails. Only SIGNOFF PASS counts as a
# pass, since an OPEN verdict also exits with 0.
#
# A cut run goes on with a second make signoff in the same build folder: each stage is redone only
# when the digest of its inputs changed, so the finished stages are kept.
PCE_FINAL_DATABASE = $(PCE_BUILD)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_TRIM_FINAL_DATABASE = $(PCE_TRIM_DIR)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_SIGNOFF_SUMMARY = build/signoff/summary.txt
PCE_BASE_SIGNOFF = signoff/pce.toml -D flow=$(PCE_BUILD) -D variant=fill
PCE_TRIM_SIGNOFF = signoff/pce_trim.toml -D flow=$(PCE_TRIM_DIR) -D base=$(PCE_BUILD) -D variant=fill
PCE_BASE_DENSITY = signoff/pce_density.toml -D flow=$(PCE_BUILD) -D variant=fill
PCE_TRIM_DENSITY = signoff/pce_trim_density.toml -D flow=$(PCE_TRIM_DIR) -D base=$(PCE_BUILD) -D variant=fill
SIGNOFF_CORES ?= $(NUM_CORES)

signoff_check = echo "== $(1)"; if $(2); then echo "pass  $(1)" >> $(PCE_SIGNOFF_SUMMARY); \
  else echo "FAIL  $(1)" >> $(PCE_SIGNOFF_SUMMARY); fi

# One sign-off run of configuration $(1) into folder $(2) with extra arguments $(3)
signoff_run = $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) --out $(2) $(3) $(SIGNOFF_ARGS) && \
  grep -qs '"verdict": "PASS"' $(2)/report.json

# One density run of configuration $(1) into folder $(2): the drc group alone, whose verdict is PARTIAL;
# scripts/density_check.py judges its rules
density_run = $(SIGNOFF) run $(1) --only drc -j $(SIGNOFF_CORES) --out $(2) $(SIGNOFF_ARGS); \
  python3 scripts/density_check.py $(2)/report.json --table $(2)/density.txt

.PHONY: signoff-base signoff-trim release release-base release-trim signoff-base-side signoff-trim-side \
  checks-base checks-trim density density-base density-trim
signoff-base:
	@mkdir -p build/signoff
	@$(call signoff_check,signoff run signoff/pce.toml,$(call signoff_run,$(PCE_BASE_SIGNOFF),build/signoff/pce))

signoff-trim:
	@mkdir -p build/signoff
	@$(call signoff_check,signoff run signoff/pce_trim.toml,$(call signoff_run,$(PCE_TRIM_SIGNOFF),build/signoff/pce_trim))

# The release bars on each configuration: nothing may be open
release: release-base release-trim

release-base:
	@mkdir -p build/signoff
	@$(call signoff_check,signoff run --release signoff/pce.toml,$(call signoff_run,$(PCE_BASE_SIGNOFF),build/signoff/pce_release,--release))

release-trim:
	@mkdir -p build/signoff
	@$(call signoff_check,signoff run --release signoff/pce_trim.toml,$(call signoff_run,$(PCE_TRIM_SIGNOFF),build/signoff/pce_trim_release,--release))

# The kit's density rules on each filled GDS
density: density-base density-trim

density-base:
	@mkdir -p build/signoff
	@$(call signoff_check,density of the base revision,$(call density_run,$(PCE_BASE_DENSITY),build/signoff/pce_density))

density-trim:
	@mkdir -p build/signoff
	@$(call signoff_check,density of the trimmed revision,$(call density_run,$(PCE_TRIM_DENSITY),build/signoff/pce_trim_density))

# The base's placement log with the stitching report: both revisions keep the chains stitched there
PCE_STITCH_LOG = $(PCE_BUILD)/logs/ihp-sg13g2/pce/base/3_3_place_gp.log

# Own checks on the base final database
checks-base:
	@$(call signoff_check,scan shift on the base final database,python3 scripts/scan_shift_check.py \
	  $(PCE_FINAL_DATABASE) --build build/checks/scan_base --stitch-log $(PCE_STITCH_LOG))
	@$(call signoff_check,four-state reset check,$(MAKE) --no-print-directory xcheck)
	@$(call signoff_check,floorplan and scan plan on the base final database,python3 scripts/check_floorplan.py \
	  $(PCE_BUILD) --database $(PCE_FILL_RESULTS)/6_final.odb)

# Own checks on the trimmed final database, the pin comparison, and the probes that need routed databases
checks-trim:
	@$(call signoff_check,scan shift on the trimmed final database,python3 scripts/scan_shift_check.py \
	  $(PCE_TRIM_FINAL_DATABASE) --build build/checks/scan_trim --stitch-log $(PCE_STITCH_LOG))
	@$(call signoff_check,floorplan and scan plan on the trimmed final database,python3 scripts/check_floorplan.py \
	  $(PCE_TRIM_DIR) --revision trim --cell-area $(PCE_BUILD)/cell_area.txt --database $(PCE_FILL_RESULTS)/6_final.odb)
	@$(call signoff_check,pins of the kept edges,$(MAKE) --no-print-directory compare-pins)
	@$(call signoff_check,probe: pin comparison on a moved pin,$(MAKE) --no-print-directory compare-pins-probe)
	@$(call signoff_check,probe: views check on a fast model that is the slow one,$(MAKE) --no-print-directory views-check-probe)
	@$(call signoff_check,probe: timing model on a SPEF of the other revision,$(MAKE) --no-print-directory views-spef-probe)

# Beside the trimmed ECO: the base's fill, views, sign-off, release and density runs, and its own checks
signoff-base-side: SIGNOFF_CORES = 5
signoff-base-side:
	@$(call signoff_check,fill of the base revision,$(MAKE) --no-print-directory fill)
	@$(call signoff_check,views of the base revision,$(MAKE) --no-print-directory views-base PCE_CORES=5)
	@$(MAKE) --no-print-directory signoff-base SIGNOFF_CORES=5
	@$(call signoff_check,timing of the base revision with the fill (estimate),$(MAKE) --no-print-directory fill-timing)
	@$(MAKE) --no-print-directory release-base SIGNOFF_CORES=5
	@$(MAKE) --no-print-directory density-base SIGNOFF_CORES=5
	@$(MAKE) --no-print-directory checks-base PCE_CORES=5

# After the trimmed ECO: its fill and views, then its sign-off and release runs beside its own checks,
# then its density run
signoff-trim-side:
	@$(call signoff_check,fill of the trimmed revision,$(MAKE) --no-print-directory fill-trim)
	@$(call signoff_check,views of the trimmed revision,$(MAKE) --no-print-directory views-trim)
	@$(MAKE) --no-print-directory -j 3 signoff-trim release-trim checks-trim SIGNOFF_CORES=6 PCE_CORES=2
	@$(call signoff_check,timing of the trimmed revision with the fill (estimate),$(MAKE) --no-print-directory \
	  fill-timing PCE_FILL_ESTIMATE_BUILD=$(PCE_TRIM_DIR) PCE_FILL_TIMING_REPORT=$(PCE_ROOT)/build/signoff/pce_trim/report.json)
	@$(MAKE) --no-print-directory density-trim SIGNOFF_CORES=8

signoff:
	@mkdir -p build/signoff && rm -f $(PCE_SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory eco function-synth
	$(MAKE) --no-print-directory -j 2 signoff-base-side trim
	@test -s $(PCE_TRIM_DIR)/$(PCE_ECO_RESULTS)/6_final.odb || echo "FAIL  trimmed ECO" >> $(PCE_SIGNOFF_SUMMARY)
	@test ! -s $(PCE_TRIM_DIR)/$(PCE_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory signoff-trim-side
	@echo "== summary"
	@cat $(PCE_SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(PCE_SIGNOFF_SUMMARY)

clean:
	rm -rf build/bench build/lint
