# Estimate of what the fill costs the timing, with the flow's own extraction (make fill-estimate)
#
# Sign-off's extraction and the flow's (OpenRCX) leave the database's fill shapes out. This script
# draws each fill shape as a wire of the ground net in a copy held in memory, when PCE_FILL_AS is
# "ground", so that the extraction sees it; with "none" it takes the fill out. Grounded fill is the
# pessimistic case: floating fill couples a wire to its neighbours in series and adds less. The
# extraction uses the platform's single RC model (RCX_RULES), so the figures are estimates; the
# difference between the two cases is what the fill adds.
#
# Inputs: PCE_LIBS, PCE_DATABASE, PCE_SDC, PCE_RCX_RULES, PCE_FILL_AS, PCE_SPEF_OUT (written),
# PCE_PATHS (number of worst paths to report)

foreach lib $::env(PCE_LIBS) {
  read_liberty $lib
}
read_db $::env(PCE_DATABASE)
set block [ord::get_db_block]

set fills [$block getFills]
puts "fill_estimate: [llength $fills] fill shapes in $::env(PCE_DATABASE)"
if {[llength $fills] == 0} {
  puts "FILL_ESTIMATE FAIL: the database has no fill"
  exit 1
}
switch $::env(PCE_FILL_AS) {
  ground {
    set ground [$block findNet VSS]
    if {$ground == "NULL"} {
      puts "FILL_ESTIMATE FAIL: no VSS net"
      exit 1
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
      set r [$fill getRect]
      odb::dbSBox_create $wire [$fill getTechLayer] [$r xMin] [$r yMin] [$r xMax] [$r yMax] NONE
      odb::dbFill_destroy $fill
    }
    puts "fill_estimate: fill drawn as [llength $fills] VSS shapes"
  }
  none {
    foreach fill $fills {
      odb::dbFill_destroy $fill
    }
    puts "fill_estimate: fill taken out"
  }
  default {
    puts "FILL_ESTIMATE FAIL: PCE_FILL_AS is $::env(PCE_FILL_AS), not ground or none"
    exit 1
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PCE_RCX_RULES)
write_spef $::env(PCE_SPEF_OUT)
read_spef $::env(PCE_SPEF_OUT)

# Time as sign-off does, on the built tree with the test controls held off
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count $::env(PCE_PATHS) -format end -digits 3
report_checks -path_delay min -group_path_count $::env(PCE_PATHS) -format end -digits 3
