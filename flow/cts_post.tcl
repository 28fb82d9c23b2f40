# Clock tree follow-up of pce

# Re-read the constraints so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
