# Placement timing report of pce

# Load the placed design at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach view $::env(PCE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $view
  }
}
read_db $::env(PCE_DATABASE)
read_sdc $::env(PCE_PLACE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Summarize setup and hold over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "place_report: setup violating endpoints [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 3
puts "place_report: hold violating endpoints [sta::endpoint_violation_count min]"
report_design_area

# List the worst endpoints, then the worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 40 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -scenes slow -to [get_clocks clk_csr] -fields {fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
