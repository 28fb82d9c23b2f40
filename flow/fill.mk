# Fill of each revision's final database, the last stage of each revision
#
# The fill variant of a build folder starts from the functional ECO's final database (variant function,
# eco/function.mk), which stays unfilled. The trimmed revision starts from the base's timing ECO (variant
# eco), and its [frozen] start is the base's function variant, which has the same functional change.
# flow/fill.tcl adds the metal fill in the database (density_fill, so that sign-off's extraction, the
# router's checker and the routing trace see it), the flow's own final report and GDS follow, and
# scripts/fill_active.py then adds the Activ and GatPoly fill to that GDS alone, in the top cell. The
# fill variant's 6_final.odb and 6_final.gds are each revision's signed-off database and GDS.
#
# Before the fill, flow/antenna_eco.tcl mends the antenna violations that the ECO rounds' router and its
# diodes left (one input of the base at commit 12b1d50, ratio 245 against 200 on Metal2) by giving each
# violating input a larger gate, in rounds until none is left, and fails on any left after four rounds.

PCE_FILL_RULES = $(PCE_ROOT)/flow/fill.json
PCE_FILL_INPUTS = $(PCE_ROOT)/flow/antenna_eco.tcl $(PCE_ROOT)/flow/fill.tcl $(PCE_ROOT)/flow/fill.json $(PCE_ROOT)/scripts/fill_active.py \
  $(PCE_ROOT)/flow/config.mk

# Fill the final database of variant $(2) of build folder $(1) into variant $(3)
define fill_stage
	rm -rf $(1)/results/ihp-sg13g2/pce/$(3) $(1)/logs/ihp-sg13g2/pce/$(3) $(1)/reports/ihp-sg13g2/pce/$(3)
	mkdir -p $(1)/results/ihp-sg13g2/pce/$(3)
	cp $(1)/results/ihp-sg13g2/pce/$(2)/6_final.odb $(1)/results/ihp-sg13g2/pce/$(3)/6_antenna_start.odb
	cp $(1)/results/ihp-sg13g2/pce/$(2)/6_final.sdc $(1)/results/ihp-sg13g2/pce/$(3)/6_antenna_start.sdc
	cp $(1)/results/ihp-sg13g2/pce/$(2)/5_route.sdc $(1)/results/ihp-sg13g2/pce/$(3)/5_route.sdc
	$(call orfs,$(1),run RUN_SCRIPT=$(PCE_ROOT)/flow/antenna_eco.tcl RUN_LOG_NAME_STEM=6_0_antenna \
	  FLOW_VARIANT=$(3),$(PCE_FILL_CORES))
	test -s $(1)/results/ihp-sg13g2/pce/$(3)/6_fill_start.odb
	PCE_FILL_RULES=$(PCE_FILL_RULES) $(call orfs,$(1),run RUN_SCRIPT=$(PCE_ROOT)/flow/fill.tcl \
	  RUN_LOG_NAME_STEM=6_0_fill FLOW_VARIANT=$(3),$(PCE_FILL_CORES))
	test -s $(1)/results/ihp-sg13g2/pce/$(3)/6_1_fill.odb
	$(call orfs,$(1),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=$(3),$(PCE_FILL_CORES))
	test -s $(1)/results/ihp-sg13g2/pce/$(3)/6_final.odb
	mv $(1)/results/ihp-sg13g2/pce/$(3)/6_final.gds $(1)/results/ihp-sg13g2/pce/$(3)/6_1_metal_fill.gds
	python3 $(PCE_ROOT)/scripts/fill_active.py $(1)/results/ihp-sg13g2/pce/$(3)/6_1_metal_fill.gds \
	  $(1)/results/ihp-sg13g2/pce/$(3)/6_final.gds --top pce --report $(1)/results/ihp-sg13g2/pce/$(3)/fill_active.json
endef

# Thread count of both fill stages, independent of NUM_CORES, so that a rerun repeats exactly; five, since
# make signoff runs the base's fill beside the trimmed ECO on ten
PCE_FILL_CORES ?= 5

.PHONY: fill fill-trim fill-variant
fill: $(PCE_BUILD)/fill.done
fill-trim: $(PCE_TRIM_DIR)/fill.done

# Fill any variant's final database into a variant of its own, without stamps (trials):
# make fill-variant PCE_FILL_FROM=base PCE_FILL_TO=filltrial
fill-variant:
	$(call fill_stage,$(PCE_BUILD),$(PCE_FILL_FROM),$(PCE_FILL_TO))

$(PCE_BUILD)/stamps/fill.sha: $(PCE_BUILD)/function.done pce-force
	@$(call digest,$@,$(PCE_FILL_INPUTS) $(PCE_BUILD)/results/ihp-sg13g2/pce/function/6_final.odb,)

$(PCE_BUILD)/fill.done: $(PCE_BUILD)/stamps/fill.sha
	$(call fill_stage,$(PCE_BUILD),function,fill)
	touch $@

$(PCE_TRIM_DIR)/stamps/fill.sha: $(PCE_TRIM_DIR)/function.done pce-force
	@$(call digest,$@,$(PCE_FILL_INPUTS) $(PCE_TRIM_RESULTS)/function/6_final.odb,)

$(PCE_TRIM_DIR)/fill.done: $(PCE_TRIM_DIR)/stamps/fill.sha
	$(call fill_stage,$(PCE_TRIM_DIR),function,fill)
	touch $@

# Estimate of what the fill costs the timing of build folder PCE_FILL_ESTIMATE_BUILD, with the flow's
# own extraction (flow/fill_estimate.tcl): the filled final database with its fill taken out and with
# it drawn as ground wires, each at the slow corner for setup and at the fast corner for hold, then the
# nets that gained most capacitance. Sign-off's extraction leaves the fill out.
PCE_FILL_ESTIMATE_BUILD ?= $(PCE_BUILD)
PCE_FILL_ESTIMATE_DATABASE ?= $(PCE_FILL_ESTIMATE_BUILD)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_FILL_ESTIMATE ?= $(PCE_FILL_ESTIMATE_BUILD)/fill-estimate
PCE_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

fill_estimate_run = PCE_LIBS="$(2)" PCE_DATABASE=$(PCE_FILL_ESTIMATE_DATABASE) \
  PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc PCE_RCX_RULES=$(PCE_RCX_RULES) PCE_FILL_AS=$(1) \
  PCE_SPEF_OUT=$(PCE_FILL_ESTIMATE)/$(1)_$(3).spef PCE_PATHS=5 openroad -exit -no_init -no_splash \
  -threads $(PCE_FILL_CORES) -log $(PCE_FILL_ESTIMATE)/$(1)_$(3).log $(PCE_ROOT)/flow/fill_estimate.tcl > /dev/null

.PHONY: fill-estimate
fill-estimate:
	rm -rf $(PCE_FILL_ESTIMATE) && mkdir -p $(PCE_FILL_ESTIMATE)
	$(call fill_estimate_run,none,$(PCE_SLOW_LIBS),slow)
	$(call fill_estimate_run,ground,$(PCE_SLOW_LIBS),slow)
	$(call fill_estimate_run,none,$(PCE_FAST_LIBS),fast)
	$(call fill_estimate_run,ground,$(PCE_FAST_LIBS),fast)
	grep -H "fill_estimate\|worst slack\|^tns" $(PCE_FILL_ESTIMATE)/*.log
	python3 $(PCE_ROOT)/scripts/spef_compare.py $(PCE_FILL_ESTIMATE)/none_slow.spef \
	  $(PCE_FILL_ESTIMATE)/ground_slow.spef --top 10

# The estimate against sign-off's slack (scripts/fill_timing_check.py), with the report of the sign-off
# run of the same database
PCE_FILL_TIMING_REPORT ?= $(PCE_ROOT)/build/signoff/pce/report.json

.PHONY: fill-timing
fill-timing: fill-estimate
	python3 $(PCE_ROOT)/scripts/fill_timing_check.py $(PCE_FILL_TIMING_REPORT) $(PCE_FILL_ESTIMATE)
