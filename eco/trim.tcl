# Trimmed outline of pce on the base database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trim_start.odb 5_trim_start.sdc
source $::env(PCE_GEOMETRY_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pce_report {label} {
  puts "trim: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc pce_um {value} {
  return [expr {round($value * $::dbu)}]
}

# Note every cell's master, so that added, removed and resized cells can be counted at the end
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}

# Remove fill, antenna diodes and every wire, since nearly every cell moves
remove_fillers
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides
}
puts "trim: removed $diodes antenna diodes and the wires of $wires nets"

# Remove the power grid and its pins, which pdngen builds again for the new outline
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Read the old outline and SRAM places before anything moves
set old_core [$block getCoreArea]
set old_top [$old_core yMax]
set old_die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_port\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    set old_box($index) [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
if {[array size old_box] != 4} {
  utl::error FLW 961 "found [array size old_box] state SRAMs in the start database, expected 4"
}
set strip [pce_um $::pce_strip]
if {$old_top - [pce_um [lindex $::pce_core 3]] != $strip} {
  utl::error FLW 962 "the start database's core top [expr {$old_top / double($dbu)}] is not the trimmed one plus the strip"
}

# Move standard cells by y alone, in three columns. Each column keeps its south part, its north part
# drops by the strip with the north SRAMs, and the band between is compressed linearly. The table
# cluster stays in place, so its column is compressed only above it. The state SRAMs bound the east
# column. Every cell keeps its neighbours, and the lost height is spread over each column rather than
# piling the strip's cells against the new north edge.
set halo [pce_um $::pce_halo]
lassign [lmap value $::pce_cluster {pce_um $value}] cluster_x0 cluster_y0 cluster_x1 cluster_y1
set north_west [lindex $old_box(2) 1]
set north_east [lindex $old_box(3) 1]
set south_east [lindex $old_box(1) 3]
set east_x [lindex $old_box(3) 0]
set columns [list \
  [list 0 $cluster_x1 [expr {$cluster_y1 + $halo}] [expr {$north_west - $halo}]] \
  [list $cluster_x1 $east_x [$old_core yMin] $old_top] \
  [list $east_x [[$block getDieArea] xMax] [expr {$south_east + $halo}] [expr {$north_east - $halo}]]]
foreach column $columns {
  lassign $column x0 x1 low high
  puts [format "trim: column %.2f to %.2f um, band %.2f to %.2f um becomes %.2f to %.2f um" [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {($high - $strip) / double($dbu)}]]
}

set moved 0
set largest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach column $columns {
    lassign $column x0 x1 low high
    if {$x >= $x0 && $x < $x1} {
      break
    }
  }
  if {$y <= $low} {
    set new_y $y
  } elseif {$y >= $high} {
    set new_y [expr {$y - $strip}]
  } else {
    set new_y [expr {$low + round(($y - $low) * double($high - $strip - $low) / ($high - $low))}]
  }
  if {$new_y != $y} {
    $inst setLocation [$box xMin] [expr {[$box yMin] + $new_y - $y}]
    set largest [expr {max($largest, $y - $new_y)}]
    incr moved
  }
}
puts [format "trim: %d cells moved south, at most %.2f um" $moved [expr {$largest / double($dbu)}]]

# Move the north pins down with the edge, keeping their x, layer and shape
set north_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {![llength $boxes] || [[lindex $boxes 0] yMax] != $old_die_top} {
      continue
    }
    set shapes [lmap shape $boxes {list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 - $strip}] $x1 [expr {$y1 - $strip}]
    }
    $bpin setPlacementStatus $status
    incr north_pins
  }
}
puts "trim: $north_pins north pins moved down by $::pce_strip um"

# Trim the outline with new rows and tracks. The rows are made before the keep-outs exist and cut
# around the SRAMs afterwards, as in the floorplan stage. Rows made around the keep-outs leave Metal1
# channels in the gaps of the table cluster that pdngen cannot repair (PDN-0179).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
initialize_floorplan -die_area $::pce_die -core_area $::pce_core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# Place the SRAMs and their keep-outs by the trimmed geometry, which moves only the north state SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
source $::env(MACRO_PLACEMENT_TCL)
cut_rows

# Legalize every standard cell in the new rows
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_design_area

# Build the power grid for the new outline
source $::env(PDN_TCL)
pdngen
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_0_trim_place.odb

# Repair slew, capacitance and fanout, then setup with margin and hold, on placement parasitics
estimate_parasitics -placement
pce_report "after the move, placement parasitics"
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(PCE_PLACE_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
pce_report "after repair, placement parasitics"

# Route globally, then repair again on its parasitics and route everything again. An incremental
# route of the repaired nets ended in congestion (GRT-0116) where a full route had none.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
pce_report "after global route"
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trim_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
pce_report "after repair, global route parasitics"

# Repair antennas on the global routes
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log

# Count what changed against the base netlist, antenna diodes aside
set added 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_antennanp"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[dict get $start $name] ne $master} {
    incr resized
  }
  dict set kept $name 1
}
set removed 0
dict for {name master} $start {
  if {$master ni {sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2} && ![dict exists $kept $name]} {
    incr removed
  }
}
puts "trim: against the base, $added cells added, $removed removed, $resized resized"

estimate_parasitics -global_routing
report_metrics 5 "global route"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
