# Trimmed revision of pce, an ECO on the base database

# The start is the base revision's final database, the ECO variant of its flow. The trimmed revision
# keeps its own flow folder, a WORK_HOME with the variants trim (eco/trim.tcl, then routing and fill),
# eco1, eco2 and eco (the timing rounds of flow/eco.tcl).
PCE_TRIM_DIR ?= $(PCE_ROOT)/build/trim
PCE_TRIM_BASE ?= $(PCE_ROOT)/build/flow
PCE_TRIM_START ?= $(PCE_TRIM_BASE)/results/ihp-sg13g2/pce/eco/6_final.odb
PCE_TRIM_START_SDC ?= $(PCE_TRIM_START:.odb=.sdc)
PCE_TRIM_OUTLINE ?= $(PCE_OUTLINE)

# Sign-off configuration of the extraction in each timing round, told where the base flow folder is
PCE_TRIM_SIGNOFF_CONFIG ?= signoff/pce_trim.toml
PCE_TRIM_SIGNOFF_ARGS ?= -D base=$(PCE_TRIM_BASE)

# Thread count of every trimmed stage, independent of NUM_CORES, so that a rerun routes the same way.
# Ten, since make signoff runs the base's sign-off beside it on five.
PCE_TRIM_CORES ?= 10

PCE_TRIM_RESULTS = $(PCE_TRIM_DIR)/results/ihp-sg13g2/pce
PCE_TRIM_PLACE_INPUTS = $(PCE_ROOT)/eco/trim.tcl $(PCE_ROOT)/floorplan/macros.tcl $(PCE_ROOT)/floorplan/pdn.tcl \
  $(PCE_ROOT)/flow/tracks.tcl $(PCE_ROOT)/flow/fastroute.tcl $(PCE_ROOT)/flow/config.mk

.PHONY: trim trim-place trim-route
trim: $(PCE_TRIM_DIR)/eco.done
trim-place: $(PCE_TRIM_DIR)/place.done
trim-route: $(PCE_TRIM_DIR)/route.done

$(PCE_TRIM_DIR)/%.done: PCE_CORES = $(PCE_TRIM_CORES)

# Copy the base database and write the trimmed geometry
$(PCE_TRIM_DIR)/stamps/start.sha: pce-force
	@test -n "$(PCE_TRIM_OUTLINE)" || { echo "trim: no base outline (PCE_OUTLINE)"; exit 1; }
	@$(call digest,$@,$(PCE_TRIM_START) $(PCE_TRIM_START_SDC) $(PCE_TRIM_BASE)/synchronizers.txt \
	  $(PCE_ROOT)/floorplan/outline.py,$(PCE_TRIM_OUTLINE))

$(PCE_TRIM_DIR)/start.done: $(PCE_TRIM_DIR)/stamps/start.sha
	mkdir -p $(PCE_TRIM_DIR)/floorplan $(PCE_TRIM_RESULTS)/trim
	python3 $(PCE_ROOT)/floorplan/outline.py $(PCE_TRIM_OUTLINE) --trim --tcl $(PCE_TRIM_DIR)/floorplan/geometry.tcl \
	  --make $(PCE_TRIM_DIR)/floorplan/outline.mk --json $(PCE_TRIM_DIR)/floorplan/geometry.json
	cp $(PCE_TRIM_START) $(PCE_TRIM_RESULTS)/trim/5_trim_start.odb
	cp $(PCE_TRIM_START_SDC) $(PCE_TRIM_RESULTS)/trim/5_trim_start.sdc
	cp $(PCE_TRIM_BASE)/synchronizers.txt $(PCE_TRIM_DIR)/synchronizers.txt
	touch $@

# Trim the outline, move the cells, rebuild the grid, repair and route globally
$(PCE_TRIM_DIR)/stamps/place.sha: $(PCE_TRIM_DIR)/start.done pce-force
	@$(call digest,$@,$(PCE_TRIM_PLACE_INPUTS) $(PCE_TRIM_RESULTS)/trim/5_trim_start.odb \
	  $(PCE_TRIM_RESULTS)/trim/5_trim_start.sdc $(PCE_TRIM_DIR)/floorplan/geometry.tcl,)

$(PCE_TRIM_DIR)/place.done: $(PCE_TRIM_DIR)/stamps/place.sha
	rm -f $(PCE_TRIM_RESULTS)/trim/5_1_grt.odb
	$(call orfs,$(PCE_TRIM_DIR),run RUN_SCRIPT=$(PCE_ROOT)/eco/trim.tcl RUN_LOG_NAME_STEM=5_1_trim FLOW_VARIANT=trim)
	test -s $(PCE_TRIM_RESULTS)/trim/5_1_grt.odb
	touch $@

# Route in detail with antenna repair, fill and report with the flow's own stages
$(PCE_TRIM_DIR)/stamps/route.sha: $(PCE_TRIM_DIR)/place.done pce-force
	@$(call digest,$@,$(PCE_ROUTE_INPUTS) $(PCE_FINISH_INPUTS) $(PCE_TRIM_RESULTS)/trim/5_1_grt.odb \
	  $(PCE_TRIM_RESULTS)/trim/5_1_grt.sdc,)

$(PCE_TRIM_DIR)/route.done: $(PCE_TRIM_DIR)/stamps/route.sha
	rm -f $(PCE_TRIM_RESULTS)/trim/6_final.odb
	$(call orfs,$(PCE_TRIM_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish FLOW_VARIANT=trim)
	test -s $(PCE_TRIM_RESULTS)/trim/6_final.odb
	touch $@

# Timing rounds on sign-off's extraction with the trimmed configuration, as for the base, then report and GDS
$(PCE_TRIM_DIR)/stamps/eco.sha: $(PCE_TRIM_DIR)/route.done pce-force
	@$(call digest,$@,$(PCE_ECO_INPUTS) $(PCE_TRIM_RESULTS)/trim/6_final.odb,$(PCE_ECO_SETUP_MARGIN) \
	  $(PCE_ECO_HOLD_MARGIN) $(PCE_ECO_SLOW_EDGE) $(PCE_ECO_CLOCK_EDGE) rounds 3 $(PCE_ECO_SRAM_OUTPUT_CAP) $(PCE_TRIM_SIGNOFF_ARGS))

$(PCE_TRIM_DIR)/eco.done: PCE_BUILD = $(PCE_TRIM_DIR)
$(PCE_TRIM_DIR)/eco.done: PCE_RESULTS = results/ihp-sg13g2/pce/trim
$(PCE_TRIM_DIR)/eco.done: PCE_SIGNOFF_CONFIG = $(PCE_TRIM_SIGNOFF_CONFIG) $(PCE_TRIM_SIGNOFF_ARGS)
$(PCE_TRIM_DIR)/eco.done: $(PCE_TRIM_DIR)/stamps/eco.sha
	$(call eco_round,trim,eco1)
	cp $(PCE_TRIM_RESULTS)/eco1/6_1_fill.odb $(PCE_TRIM_RESULTS)/eco1/6_final.odb
	cp $(PCE_TRIM_RESULTS)/eco1/6_1_fill.sdc $(PCE_TRIM_RESULTS)/eco1/6_final.sdc
	$(call eco_round,eco1,eco2)
	cp $(PCE_TRIM_RESULTS)/eco2/6_1_fill.odb $(PCE_TRIM_RESULTS)/eco2/6_final.odb
	cp $(PCE_TRIM_RESULTS)/eco2/6_1_fill.sdc $(PCE_TRIM_RESULTS)/eco2/6_final.sdc
	$(call eco_round,eco2,eco,PCE_ECO_SRAM_OUTPUT_CAP=$(PCE_ECO_SRAM_OUTPUT_CAP))
	$(call orfs,$(PCE_TRIM_DIR),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco)
	test -s $(PCE_TRIM_RESULTS)/eco/6_final.odb
	touch $@

# A fourth round for the trimmed revision, with every rule of the first two and the clock edge rule at
# 0.19 ns: after three rounds sign-off found one register clock pin at 160 ps against 150 ps at the
# typical corner (0.196 ns at the slow corner, under the rounds' 0.2 ns) and one table SRAM address input
# at 0.622 ns against 0.595 ns (the trimmed database of commit 5e9875f, runs/rebuild-repaired.rst)
PCE_TRIM_CLOCK_EDGE ?= 0.19

$(PCE_TRIM_DIR)/stamps/eco4.sha: $(PCE_TRIM_DIR)/eco.done pce-force
	@$(call digest,$@,$(PCE_ECO_INPUTS) $(PCE_TRIM_RESULTS)/eco/6_final.odb,$(PCE_ECO_SETUP_MARGIN) \
	  $(PCE_ECO_HOLD_MARGIN) $(PCE_ECO_SLOW_EDGE) $(PCE_TRIM_CLOCK_EDGE) $(PCE_TRIM_SIGNOFF_ARGS))

$(PCE_TRIM_DIR)/eco4.done: PCE_BUILD = $(PCE_TRIM_DIR)
$(PCE_TRIM_DIR)/eco4.done: PCE_RESULTS = results/ihp-sg13g2/pce/trim
$(PCE_TRIM_DIR)/eco4.done: PCE_SIGNOFF_CONFIG = $(PCE_TRIM_SIGNOFF_CONFIG) $(PCE_TRIM_SIGNOFF_ARGS)
$(PCE_TRIM_DIR)/eco4.done: $(PCE_TRIM_DIR)/stamps/eco4.sha
	$(call eco_round,eco,eco4,,$(PCE_TRIM_CLOCK_EDGE))
	cp $(PCE_TRIM_RESULTS)/eco4/6_1_fill.odb $(PCE_TRIM_RESULTS)/eco4/6_final.odb
	cp $(PCE_TRIM_RESULTS)/eco4/6_1_fill.sdc $(PCE_TRIM_RESULTS)/eco4/6_final.sdc
	$(call orfs,$(PCE_TRIM_DIR),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco4)
	touch $@

# Pins of the kept edges against the base
PCE_PINS_BASE ?= $(PCE_TRIM_START)
PCE_PINS_TRIM ?= $(PCE_TRIM_RESULTS)/fill/6_final.odb
PCE_PINS_PROBE = $(PCE_TRIM_DIR)/pin-probe

.PHONY: compare-pins compare-pins-probe
compare-pins:
	openroad -python -exit -no_splash $(PCE_ROOT)/scripts/compare_pins.py $(PCE_PINS_BASE) $(PCE_PINS_TRIM)

# Move one west pin by a track in a copy of the trimmed database: the comparison must fail on it
compare-pins-probe:
	mkdir -p $(PCE_PINS_PROBE)
	openroad -python -exit -no_splash $(PCE_ROOT)/eco/move_pin.py $(PCE_PINS_TRIM) $(PCE_PINS_PROBE)/moved_pin.odb \
	  west_frame 0 0.42
	if openroad -python -exit -no_splash $(PCE_ROOT)/scripts/compare_pins.py $(PCE_PINS_BASE) \
	  $(PCE_PINS_PROBE)/moved_pin.odb; then echo "probe: the comparison passed a moved pin"; exit 1; \
	else echo "probe: the comparison failed on the moved pin, as it must"; fi
