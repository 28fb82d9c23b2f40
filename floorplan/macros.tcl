# Macro placement of pce

source $::env(PCE_GEOMETRY_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master, and tell them apart by their lane or port
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [regexp {gen_lane\[(\d+)\]} $name -> index]} {
    set role lane$index
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {gen_port\[(\d+)\]} $name -> index]} {
    set role port$index
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro $name ($master) has no place in the floorplan"
  } else {
    continue
  }
  if {![info exists ::pce_macro($role)]} {
    utl::error FLW 902 "no position for $role ($name)"
  }
  lassign $::pce_macro($role) x y orient

  # Place it with its pin edge toward the logic
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macros: $role $name at ($x, $y) $orient"

  # Keep cells off the pin edge only; the other edges abut rows or the core edge
  set box [$inst getBBox]
  set halo [expr {round($::pce_halo * $dbu)}]
  if {$orient eq "R0"} {
    set keepout [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  } else {
    set keepout [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
  incr placed
}

if {$placed != 8} {
  utl::error FLW 903 "placed $placed SRAMs, expected 8"
}

# No cell in the gaps between the table SRAMs
lassign $::pce_cluster x0 y0 x1 y1
odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
