# Functional ECO of both revisions

# A change of RTL that only takes the asynchronous reset off registers is made on each revision's
# routed database by flow/function_eco.tcl, ahead of its fill: each register that the present RTL's
# synthesis ties out of reset gets a tie cell of its own beside it on RESET_B, and the changed nets are
# routed again. The present RTL is synthesized in a folder of its own, whose netlist is sign-off's
# files.synth for both revisions. On a database laid out from the present RTL the stage finds nothing
# to change and copies it.
PCE_FUNCTION_SYNTH = $(PCE_BUILD)/function-synth
PCE_FUNCTION_NETLIST = $(PCE_FUNCTION_SYNTH)/$(PCE_RESULTS)/1_2_yosys.v
PCE_FUNCTION_INPUTS = $(PCE_ROOT)/flow/function_eco.tcl $(PCE_ROOT)/flow/config.mk

.PHONY: function-synth function function-trim
function-synth: $(PCE_BUILD)/function-synth.done
function: $(PCE_BUILD)/function.done
function-trim: $(PCE_TRIM_DIR)/function.done

# Synthesize the present RTL alone
$(PCE_BUILD)/stamps/function-synth.sha: pce-force
	@$(call digest,$@,$(PCE_SYNTH_INPUTS),$(PCE_RTL_FILES))

$(PCE_BUILD)/function-synth.done: $(PCE_BUILD)/stamps/function-synth.sha
	rm -rf $(PCE_FUNCTION_SYNTH)
	$(call orfs,$(PCE_FUNCTION_SYNTH),do-yosys-canonicalize do-yosys do-1_synth)
	test -s $(PCE_FUNCTION_NETLIST)
	touch $@

# Apply the ECO to the final database of variant $(2) of build folder $(1) into variant function
define function_stage
	rm -rf $(1)/results/ihp-sg13g2/pce/function $(1)/logs/ihp-sg13g2/pce/function $(1)/reports/ihp-sg13g2/pce/function
	mkdir -p $(1)/results/ihp-sg13g2/pce/function
	cp $(1)/results/ihp-sg13g2/pce/$(2)/6_final.odb $(1)/results/ihp-sg13g2/pce/function/5_function_start.odb
	cp $(1)/results/ihp-sg13g2/pce/$(2)/6_final.sdc $(1)/results/ihp-sg13g2/pce/function/5_function_start.sdc
	cp $(1)/results/ihp-sg13g2/pce/$(2)/5_route.sdc $(1)/results/ihp-sg13g2/pce/function/5_route.sdc
	PCE_FUNCTION_NETLIST=$(PCE_FUNCTION_NETLIST) $(call orfs,$(1),run RUN_SCRIPT=$(PCE_ROOT)/flow/function_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_function FLOW_VARIANT=function,$(3))
	test -s $(1)/results/ihp-sg13g2/pce/function/6_1_fill.odb
	cp $(1)/results/ihp-sg13g2/pce/function/6_1_fill.odb $(1)/results/ihp-sg13g2/pce/function/6_final.odb
	cp $(1)/results/ihp-sg13g2/pce/function/6_1_fill.sdc $(1)/results/ihp-sg13g2/pce/function/6_final.sdc
	$(call orfs,$(1),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=function,$(3))
endef

$(PCE_BUILD)/stamps/function.sha: $(PCE_BUILD)/eco.done $(PCE_BUILD)/function-synth.done pce-force
	@$(call digest,$@,$(PCE_FUNCTION_INPUTS) $(PCE_BUILD)/$(PCE_ECO_RESULTS)/6_final.odb $(PCE_FUNCTION_NETLIST),)

$(PCE_BUILD)/function.done: $(PCE_BUILD)/stamps/function.sha
	$(call function_stage,$(PCE_BUILD),eco,$(PCE_CORES))
	touch $@

$(PCE_TRIM_DIR)/stamps/function.sha: $(PCE_TRIM_DIR)/eco4.done $(PCE_BUILD)/function-synth.done pce-force
	@$(call digest,$@,$(PCE_FUNCTION_INPUTS) $(PCE_TRIM_RESULTS)/eco4/6_final.odb $(PCE_FUNCTION_NETLIST),)

$(PCE_TRIM_DIR)/function.done: $(PCE_TRIM_DIR)/stamps/function.sha
	$(call function_stage,$(PCE_TRIM_DIR),eco4,$(PCE_TRIM_CORES))
	touch $@
