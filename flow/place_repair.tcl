# Setup repair at placement of pce

# Repair setup on placement parasitics after repair_design. Detailed placement legalizes the
# resized and new cells next. The margin covers part of the step from placement to routed parasitics.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin $::env(PCE_PLACE_SETUP_MARGIN) -repair_tns $::env(PCE_PLACE_REPAIR_TNS) -verbose

# Report what the repair recovered
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
