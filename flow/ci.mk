# CI targets of pce

.PHONY: global-place legalize ci-signoff-early ci-check-floorplan ci-scan-check ci-probes
global-place: $(PCE_BUILD)/global_place.done
legalize: $(PCE_BUILD)/legal.done

# Global placement and scan stitching, without the resizer or detailed placement
$(PCE_BUILD)/stamps/global_place.sha: $(PCE_BUILD)/floorplan.done pce-force
	@$(call digest,$@,$(PCE_ROOT)/flow/scan_stitch.tcl $(PCE_ROOT)/flow/config.mk $(PCE_BUILD)/$(PCE_RESULTS)/2_floorplan.odb,)

$(PCE_BUILD)/global_place.done: $(PCE_BUILD)/stamps/global_place.sha
	$(call orfs,$(PCE_BUILD),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $@

# Legalize a copy of the global placement in a flow variant of its own, for the floorplan check.
# It gets no timing repair and no placement improvement, so it is no substitute for make place.
PCE_GLOBAL_DATABASE = $(PCE_BUILD)/$(PCE_RESULTS)/3_3_place_gp.odb
PCE_LEGAL_RESULTS = results/ihp-sg13g2/pce/legal
PCE_LEGAL_DATABASE = $(PCE_BUILD)/$(PCE_LEGAL_RESULTS)/3_5_place_dp.odb

$(PCE_BUILD)/legal.done: $(PCE_BUILD)/global_place.done
	rm -rf $(PCE_BUILD)/$(PCE_LEGAL_RESULTS) $(PCE_BUILD)/logs/ihp-sg13g2/pce/legal $(PCE_BUILD)/reports/ihp-sg13g2/pce/legal
	mkdir -p $(PCE_BUILD)/$(PCE_LEGAL_RESULTS)
	cp $(PCE_GLOBAL_DATABASE) $(PCE_BUILD)/$(PCE_LEGAL_RESULTS)/3_4_place_resized.odb
	cp $(PCE_BUILD)/$(PCE_RESULTS)/2_floorplan.sdc $(PCE_BUILD)/$(PCE_LEGAL_RESULTS)/2_floorplan.sdc
	$(call orfs,$(PCE_BUILD),do-3_5_place_dp FLOW_VARIANT=legal ENABLE_DPO=0 SKIP_REPORT_METRICS=1)
	touch $@

# Checks on the global placement
PCE_EARLY_CORES ?= 2

ci-signoff-early:
	cd $(PCE_ROOT) && $(or $(SIGNOFF),signoff) run signoff/pce.toml --early $(PCE_GLOBAL_DATABASE) \
	  -j $(PCE_EARLY_CORES) --out $(PCE_ROOT)/build/signoff/early

ci-check-floorplan:
	python3 $(PCE_ROOT)/scripts/check_floorplan.py $(PCE_BUILD) --database $(PCE_LEGAL_DATABASE)

ci-scan-check:
	$(MAKE) --no-print-directory -C $(PCE_ROOT) scan-check SCAN_DATABASE=$(PCE_GLOBAL_DATABASE)

# Run the probes on the legalized copy. They start with the source checks and wait for the marker.
PCE_PROBE_READY ?= $(PCE_BUILD)/legal.done

ci-probes:
	PROBE_DATABASE=$(PCE_LEGAL_DATABASE) PROBE_PLACE_DONE=$(PCE_PROBE_READY) \
	  $(MAKE) --no-print-directory -C $(PCE_ROOT) check-probes
