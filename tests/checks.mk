# Scan shift and reset checks of pce

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/pce/base/3_place.odb

.PHONY: scan-check xcheck

scan-check:
	python3 $(CHECKS_ROOT)/scripts/scan_shift_check.py $(SCAN_DATABASE)

xcheck:
	bash $(CHECKS_ROOT)/scripts/xcheck_reset.sh

# Run each own check on a bad input that it must fail
.PHONY: check-probes
check-probes:
	bash $(CHECKS_ROOT)/scripts/probe_checks.sh
