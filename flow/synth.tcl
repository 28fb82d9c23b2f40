# Synthesis of pce

# Map every adder and multiplier as a wrapped operator with its own ABC run. In one flat ABC run the
# slowest cone sets the required time of every output, and area recovery then stretches the adders
# into ripple chains. Set here only, because the flow's later steps would expect a hierarchical database.
set ::env(SYNTH_WRAPPED_OPERATORS) 1
source $::env(SCRIPTS_DIR)/synth.tcl

# Flatten the operators into the top and drop the unused architectures
flatten
hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
