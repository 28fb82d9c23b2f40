# Flow stages of pce

PCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCE_BUILD ?= $(PCE_ROOT)/build/flow
PCE_TRIM_BUILD ?= $(PCE_ROOT)/build/flow_trim
PCE_CORES ?= $(or $(NUM_CORES),8)
PCE_RESULTS = results/ihp-sg13g2/pce/base
PCE_FILL_RESULTS = results/ihp-sg13g2/pce/fill

PCE_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# Outline: fixed at RTL freeze. The plan's definition (47% starting utilization at 1.6:1) gives this base
# core from the frozen netlist's cell area, S = 1,397,687 um2; --cell-area instead derives it from a new netlist.
PCE_OUTLINE ?= --core 2456.64 1534.68
PCE_OUTLINE_ARGS = $(if $(PCE_OUTLINE),$(PCE_OUTLINE),--cell-area $$(cat $(PCE_BUILD)/cell_area.txt))

# Revision: base, or trim for the outline with the strip taken off the north edge (PCE_REVISION=trim with its own PCE_BUILD)
PCE_REVISION ?= base
PCE_REVISION_ARG = $(if $(filter trim,$(PCE_REVISION)),--trim)

# Run a list of ORFS steps $(2) in build folder $(1), one after the other, on $(3) threads (PCE_CORES when
# not given): the flow's do- steps have no prerequisites among themselves, so under make -j (as in make
# signoff) they would start together
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PCE_ROOT)/flow/config.mk \
  WORK_HOME=$(1) PCE_BUILD_DIR=$(1) PCE_OUTLINE_MK=$(1)/floorplan/outline.mk NUM_CORES=$(or $(3),$(PCE_CORES)) \
  $(if $(PCE_RTL),PCE_RTL="$(PCE_RTL)") $(2)

# Write a stage's input digest, touching it only when the content changed
digest = mkdir -p $(dir $(1)) && { cat $(2) | sha256sum; echo "$(3)"; } > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

PCE_RTL_FILES = $(or $(PCE_RTL),$(shell cd $(PCE_ROOT) && python3 -c "import json; print(' '.join('$(PCE_ROOT)/' + f for f in json.load(open('design.json'))['files']))" 2>/dev/null))
PCE_SYNTH_INPUTS = $(PCE_RTL_FILES) $(PCE_ROOT)/constraints/pce_func.sdc $(PCE_ROOT)/flow/config.mk $(PCE_ROOT)/flow/synth.tcl
PCE_FLOORPLAN_INPUTS = $(PCE_ROOT)/floorplan/outline.py $(PCE_ROOT)/floorplan/macros.tcl $(PCE_ROOT)/floorplan/pins.tcl \
  $(PCE_ROOT)/floorplan/pdn.tcl $(PCE_ROOT)/flow/scan_replace.tcl $(PCE_ROOT)/flow/tracks.tcl $(PCE_ROOT)/flow/fastroute.tcl \
  $(PCE_ROOT)/flow/config.mk
PCE_PLACE_INPUTS = $(PCE_ROOT)/flow/scan_stitch.tcl $(PCE_ROOT)/flow/place_repair.tcl $(PCE_ROOT)/flow/config.mk
PCE_CTS_INPUTS = $(PCE_ROOT)/flow/cts_pre.tcl $(PCE_ROOT)/flow/cts_post.tcl $(PCE_ROOT)/constraints/pce_func.sdc \
  $(PCE_ROOT)/flow/config.mk
PCE_ROUTE_INPUTS = $(PCE_ROOT)/flow/config.mk
PCE_FINISH_INPUTS = $(PCE_ROOT)/flow/config.mk

.PHONY: synth floorplan place cts route finish pce-force
pce-force:

synth: $(PCE_BUILD)/synth.done
floorplan: $(PCE_BUILD)/floorplan.done
place: $(PCE_BUILD)/place.done
cts: $(PCE_BUILD)/cts.done
route: $(PCE_BUILD)/route.done
finish: $(PCE_BUILD)/finish.done

# Synthesize, then count cells by module and measure S without the synthesis buffers
$(PCE_BUILD)/stamps/synth.sha: pce-force
	@$(call digest,$@,$(PCE_SYNTH_INPUTS),$(PCE_RTL_FILES))

$(PCE_BUILD)/synth.done: $(PCE_BUILD)/stamps/synth.sha
	$(call orfs,$(PCE_BUILD),do-yosys-canonicalize do-yosys do-1_synth)
	PCE_LIBS="$(PCE_TYP_LIBS)" PCE_RTL_FILES="$(PCE_RTL_FILES)" PCE_SYNC_LIST=$(PCE_BUILD)/synchronizers.txt \
	  yosys -q -l $(PCE_BUILD)/synchronizers.log -c $(PCE_ROOT)/flow/synchronizers.tcl
	PCE_DATABASE=$(PCE_BUILD)/$(PCE_RESULTS)/1_synth.odb PCE_AREA_FILE=$(PCE_BUILD)/cell_area.txt \
	  openroad -exit -no_init -threads $(PCE_CORES) -log $(PCE_BUILD)/cell_area.log $(PCE_ROOT)/flow/measure_area.tcl
	touch $@

# Floorplan, macros, pins, scan replacement and power grid from the outline
$(PCE_BUILD)/stamps/floorplan.sha: $(PCE_BUILD)/synth.done pce-force
	@$(call digest,$@,$(PCE_FLOORPLAN_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/1_2_yosys.v $(PCE_BUILD)/cell_area.txt,$(PCE_OUTLINE)$(if $(PCE_REVISION_ARG), $(PCE_REVISION_ARG)))

$(PCE_BUILD)/floorplan.done: $(PCE_BUILD)/stamps/floorplan.sha
	mkdir -p $(PCE_BUILD)/floorplan
	python3 $(PCE_ROOT)/floorplan/outline.py $(PCE_OUTLINE_ARGS) $(PCE_REVISION_ARG) --tcl $(PCE_BUILD)/floorplan/geometry.tcl \
	  --make $(PCE_BUILD)/floorplan/outline.mk --json $(PCE_BUILD)/floorplan/geometry.json
	$(call orfs,$(PCE_BUILD),do-floorplan)
	touch $@

# Global placement, scan stitching, repair and detailed placement
$(PCE_BUILD)/stamps/place.sha: $(PCE_BUILD)/floorplan.done pce-force
	@$(call digest,$@,$(PCE_PLACE_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/2_floorplan.odb,)

$(PCE_BUILD)/place.done: $(PCE_BUILD)/stamps/place.sha
	$(call orfs,$(PCE_BUILD),do-place)
	touch $@

# Build the clock tree with the SRAM clocks taken early, re-read the constraints and repair setup and hold
$(PCE_BUILD)/stamps/cts.sha: $(PCE_BUILD)/place.done pce-force
	@$(call digest,$@,$(PCE_CTS_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/3_place.odb $(PCE_BUILD)/$(PCE_RESULTS)/3_place.sdc,)

$(PCE_BUILD)/cts.done: $(PCE_BUILD)/stamps/cts.sha
	$(call orfs,$(PCE_BUILD),do-cts)
	touch $@

# Route globally with repair and antenna repair, then in detail.
# The layer adjustments come from flow/fastroute.tcl, which the floorplan step stores in the database,
# so a FASTROUTE_TCL given at this stage changes nothing.
$(PCE_BUILD)/stamps/route.sha: $(PCE_BUILD)/cts.done pce-force
	@$(call digest,$@,$(PCE_ROUTE_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/4_cts.odb $(PCE_BUILD)/$(PCE_RESULTS)/4_cts.sdc,)

$(PCE_BUILD)/route.done: $(PCE_BUILD)/stamps/route.sha
	$(call orfs,$(PCE_BUILD),do-5_1_grt do-5_2_route)
	touch $@

# Place plain fill cells, then write the final database, parasitics, report and GDS
$(PCE_BUILD)/stamps/finish.sha: $(PCE_BUILD)/route.done pce-force
	@$(call digest,$@,$(PCE_FINISH_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/5_2_route.odb $(PCE_BUILD)/$(PCE_RESULTS)/5_1_grt.sdc,)

$(PCE_BUILD)/finish.done: $(PCE_BUILD)/stamps/finish.sha
	$(call orfs,$(PCE_BUILD),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	touch $@

# Timing ECO on the routed database in three rounds, each a flow variant of its own: eco1 from the
# finished database, eco2 from eco1 and eco from eco2. Each round reads signoff's extraction of its
# starting database for every corner, and flow/eco.tcl repairs slew, capacitance, fanout, setup and
# hold against it and routes the changed nets again. Each round decides its buffers on the old wires,
# so the second mends what the first one's wires changed. The third applies only the SRAM output rule
# (PCE_ECO_SRAM_OUTPUT_CAP): after two rounds of commit 8480cd5 one SRAM output was 1 fF over its limit,
# which the violator report here leaves out. The flow's final report and GDS follow the last round. Only
# the SPEF files of those signoff runs are used, not their verdicts.
PCE_ECO_RESULTS = results/ihp-sg13g2/pce/eco
PCE_ECO_SETUP_MARGIN ?= 0.1
PCE_ECO_HOLD_MARGIN ?= 0.03
PCE_ECO_SLOW_EDGE ?= 0.8
PCE_ECO_CLOCK_EDGE ?= 0.2
PCE_ECO_SRAM_OUTPUT_CAP ?= 0.060
PCE_ECO_INPUTS = $(PCE_ROOT)/flow/eco.tcl $(PCE_ROOT)/flow/config.mk
PCE_SIGNOFF_CONFIG ?= signoff/pce.toml

.PHONY: eco
eco: $(PCE_BUILD)/eco.done

# Run one ECO round from the final database of variant $(1) into variant $(2), with environment $(3) and
# clock edge rule $(4) (PCE_ECO_CLOCK_EDGE when not given)
define eco_round
	rm -rf $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2) $(PCE_BUILD)/logs/ihp-sg13g2/pce/$(2) $(PCE_BUILD)/reports/ihp-sg13g2/pce/$(2)
	mkdir -p $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2)
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/$(1)/6_final.odb $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2)/5_eco_start.odb
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/$(1)/6_final.sdc $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2)/5_eco_start.sdc
	cp $(PCE_BUILD)/$(PCE_RESULTS)/5_route.sdc $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2)/5_route.sdc
	-cd $(PCE_ROOT) && $(or $(SIGNOFF),signoff) run $(PCE_SIGNOFF_CONFIG) --only parasitics -j $(PCE_CORES) -D flow=$(PCE_BUILD) \
	  -D variant=$(1) --out $(PCE_BUILD)/$(2)-parasitics > $(PCE_BUILD)/$(2)-parasitics.log 2>&1
	test -s $(PCE_BUILD)/$(2)-parasitics/parasitics/slow_1p08V_125C.spef
	test -s $(PCE_BUILD)/$(2)-parasitics/parasitics/fast_1p32V_m40C.spef
	$(3) PCE_SPEF_DIR=$(PCE_BUILD)/$(2)-parasitics/parasitics PCE_ECO_SETUP_MARGIN=$(PCE_ECO_SETUP_MARGIN) \
	  PCE_ECO_HOLD_MARGIN=$(PCE_ECO_HOLD_MARGIN) PCE_ECO_SLOW_EDGE=$(PCE_ECO_SLOW_EDGE) PCE_ECO_CLOCK_EDGE=$(or $(4),$(PCE_ECO_CLOCK_EDGE)) \
	  SKIP_PIN_SWAP=1 SKIP_GATE_CLONING=1 SKIP_BUFFER_REMOVAL=1 \
	  $(call orfs,$(PCE_BUILD),run RUN_SCRIPT=$(PCE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco FLOW_VARIANT=$(2))
	test -s $(PCE_BUILD)/results/ihp-sg13g2/pce/$(2)/6_1_fill.odb
endef

$(PCE_BUILD)/stamps/eco.sha: $(PCE_BUILD)/finish.done pce-force
	@$(call digest,$@,$(PCE_ECO_INPUTS) $(PCE_BUILD)/$(PCE_RESULTS)/6_final.odb,$(PCE_ECO_SETUP_MARGIN) $(PCE_ECO_HOLD_MARGIN) $(PCE_ECO_SLOW_EDGE) $(PCE_ECO_CLOCK_EDGE) rounds 3 $(PCE_ECO_SRAM_OUTPUT_CAP))

$(PCE_BUILD)/eco.done: $(PCE_BUILD)/stamps/eco.sha
	$(call eco_round,base,eco1)
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/eco1/6_1_fill.odb $(PCE_BUILD)/results/ihp-sg13g2/pce/eco1/6_final.odb
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/eco1/6_1_fill.sdc $(PCE_BUILD)/results/ihp-sg13g2/pce/eco1/6_final.sdc
	$(call eco_round,eco1,eco2)
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/eco2/6_1_fill.odb $(PCE_BUILD)/results/ihp-sg13g2/pce/eco2/6_final.odb
	cp $(PCE_BUILD)/results/ihp-sg13g2/pce/eco2/6_1_fill.sdc $(PCE_BUILD)/results/ihp-sg13g2/pce/eco2/6_final.sdc
	$(call eco_round,eco2,eco,PCE_ECO_SRAM_OUTPUT_CAP=$(PCE_ECO_SRAM_OUTPUT_CAP))
	$(call orfs,$(PCE_BUILD),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco)
	touch $@

# Trial placement of the frozen netlist in the trimmed outline, in its own build folder (design review R12).
# The trimmed revision itself is an ECO on the base database (make trim).
.PHONY: synth-trim floorplan-trim place-trim
synth-trim floorplan-trim place-trim:
	$(MAKE) --no-print-directory -C $(PCE_ROOT) $(@:-trim=) PCE_BUILD=$(PCE_TRIM_BUILD) PCE_REVISION=trim

# Checks of the placed design
PCE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: ci-flow-checks check-floorplan check-floorplan-trim signoff-early
ci-flow-checks:
	PCE_DATABASE=$(PCE_BUILD)/$(PCE_RESULTS)/3_3_place_gp.odb PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc \
	  PCE_LIBS="$(PCE_SLOW_LIBS)" openroad -exit -no_init -no_splash -threads $(PCE_CORES) $(PCE_ROOT)/scripts/ci_flow_checks.tcl

FLOORPLAN_DATABASE ?= $(PCE_RESULTS)/3_place.odb

check-floorplan:
	python3 $(PCE_ROOT)/scripts/check_floorplan.py $(PCE_BUILD) --database $(FLOORPLAN_DATABASE)

check-floorplan-trim:
	python3 $(PCE_ROOT)/scripts/check_floorplan.py $(PCE_TRIM_BUILD) --revision trim --cell-area $(PCE_BUILD)/cell_area.txt

# Constraints and taps of the placed design in every mode and corner
signoff-early:
	cd $(PCE_ROOT) && $(or $(SIGNOFF),signoff) run signoff/pce.toml --early $(PCE_BUILD)/$(PCE_RESULTS)/3_place.odb \
	  --out $(PCE_ROOT)/build/signoff/early

# Timing report and pictures of the placed design
PCE_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: place-report place-report-trim
place-report:
	$(call place_report,$(PCE_BUILD),place-base)

place-report-trim:
	$(call place_report,$(PCE_TRIM_BUILD),place-trim)

place_report = PCE_DATABASE=$(1)/$(PCE_RESULTS)/3_place.odb PCE_PLACE_SDC=$(1)/$(PCE_RESULTS)/3_place.sdc \
  PCE_SLOW_LIBS="$(PCE_SLOW_LIBS)" PCE_FAST_LIBS="$(PCE_FAST_LIBS)" \
  openroad -exit -no_init -no_splash -threads $(PCE_CORES) -log $(1)/$(2)-timing.log $(PCE_ROOT)/flow/place_report.tcl && \
  PCE_DATABASE=$(1)/$(PCE_RESULTS)/3_place.odb PCE_IMAGE_PREFIX=$(1)/$(2) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -no_splash $(PCE_ROOT)/flow/place_images.tcl > $(1)/$(2)-images.log 2>&1

# Pictures of the routed design: the filled final database, or PCE_IMAGE_DATABASE, into PCE_IMAGE_PREFIX*.png
PCE_IMAGE_DATABASE ?= $(PCE_BUILD)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_IMAGE_PREFIX ?= $(PCE_BUILD)/fill

.PHONY: route-images
route-images:
	PCE_DATABASE=$(PCE_IMAGE_DATABASE) PCE_IMAGE_PREFIX=$(PCE_IMAGE_PREFIX) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(PCE_ROOT)/flow/route_images.tcl > $(PCE_IMAGE_PREFIX)-images.log 2>&1

# Count cells by module in a hierarchical synthesis of its own
.PHONY: synth-units
synth-units:
	mkdir -p $(PCE_BUILD)
	PCE_LIBS="$(PCE_TYP_LIBS)" PCE_RTL_FILES="$(PCE_RTL_FILES)" PCE_UNITS_REPORT=$(PCE_BUILD)/units_stat.txt \
	  yosys -q -l $(PCE_BUILD)/synth_units.log -c $(PCE_ROOT)/flow/synth_units.tcl

# Hold at the SRAM inputs and the SRAM clock arrivals on the final database, one corner a session
PCE_SRAM_HOLD_DATABASE ?= $(PCE_BUILD)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_SRAM_HOLD_SPEF ?= $(PCE_ROOT)/build/signoff/pce/parasitics

.PHONY: sram-hold
sram-hold:
	PCE_LIBS="$(PCE_SLOW_LIBS)" PCE_DATABASE=$(PCE_SRAM_HOLD_DATABASE) PCE_SPEF=$(PCE_SRAM_HOLD_SPEF)/slow_1p08V_125C.spef \
	  PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc openroad -exit -no_init -no_splash -threads $(PCE_CORES) \
	  -log $(PCE_BUILD)/sram-hold-slow.log $(PCE_ROOT)/flow/sram_hold.tcl
	PCE_LIBS="$(PCE_FAST_LIBS)" PCE_DATABASE=$(PCE_SRAM_HOLD_DATABASE) PCE_SPEF=$(PCE_SRAM_HOLD_SPEF)/fast_1p32V_m40C.spef \
	  PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc openroad -exit -no_init -no_splash -threads $(PCE_CORES) \
	  -log $(PCE_BUILD)/sram-hold-fast.log $(PCE_ROOT)/flow/sram_hold.tcl

# Write the supply feed points under the chip's TopMetal2 grid, which sign-off takes as the supply sources
.PHONY: feed-points
feed-points:
	python3 $(PCE_ROOT)/scripts/feed_points.py base --output $(PCE_ROOT)/signoff/pce_feed.toml
	python3 $(PCE_ROOT)/scripts/feed_points.py trim --output $(PCE_ROOT)/signoff/pce_trim_feed.toml
