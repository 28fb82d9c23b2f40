# Standard-cell area of the synthesized netlist

set database $::env(PCE_DATABASE)
set output $::env(PCE_AREA_FILE)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{256x32,512x64}_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $view
}
read_db $database

# Drop the synthesis buffers, as the floorplan step does
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr count
}
puts [format "measure_area: S = %.0f um2 in %d cells, synthesis buffers removed" $area $count]
set out [open $output w]
puts $out [format %.0f $area]
close $out
