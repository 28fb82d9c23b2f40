# Metal fill of a revision's final database (make fill, make fill-trim)
#
# density_fill with the project's rules in flow/fill.json, read against the SG13G2 Layout Rules,
# sections 5.18 Metal(n):filler and 5.23 TopMetal1:filler:
# - Metal1 to Metal5: shapes of 2.0 x 5.0 um, then of 1.2 x 3.0 um (Metal1) or 1.0 x 3.0 um (Metal2 to
#   Metal5) in the gaps left, the long side along the layer's routing direction: widths within MFil.a1
#   (1.0) and MFil.a2 (5.0). 1.2 um between fill shapes (MFil.b, 0.42) and 1.0 um to every other shape of
#   the layer (MFil.c, 0.42), the platform's values, which keep the coupling of fill to signal wires
#   below what the rules' minimum would give; 1.0 um inside the die's edge.
# - TopMetal1: shapes of 5.0 x 10.0 um (TM1Fil.a 5.0, TM1Fil.a1 10.0), 3.0 um between fill shapes and to
#   the straps (TM1Fil.b and TM1Fil.c, 3.0). The platform's 4.9 um is TM1Fil.d, the space to TRANS, which
#   the block does not draw; with it no 5 um shape would fit between the 4.0 um straps on their 18.9 um
#   pitch. The chip's TopVia2 land on the straps (doc/integration.rst, power feed), which keep 3.0 um
#   of clear TopMetal1 on both sides. 3.0 um inside the die's edge.
# - TopMetal2 belongs to the chip: the rules name no TopMetal2, and this script fails on any.
# - SRAMs: density_fill keeps every fill shape away from the obstructions of the SRAMs' abstracts
#   (Metal1 over the whole SRAM, Metal2 to Metal4 over their drawn shapes); this script fails when a fill
#   shape overlaps an SRAM obstruction on its layer. Metal5 and TopMetal1 over the SRAMs are filled.
#
# Activ and GatPoly fill are added to the GDS alone (scripts/fill_active.py).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fill_start.odb 6_fill_start.sdc
set block [ord::get_db_block]

if {[llength [$block getFills]] != 0} {
  utl::error FLW 961 "the start database has fill already"
}

log_cmd density_fill -rules $::env(PCE_FILL_RULES)

# Count and measure the fill by layer
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $fill_layers {
  set count($layer) 0
  set area($layer) 0.0
}
set outside 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![info exists count($layer)]} {
    incr outside
    continue
  }
  set rect [$fill getRect]
  incr count($layer)
  set area($layer) [expr {$area($layer) + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
}
if {$outside > 0} {
  utl::error FLW 962 "$outside fill shapes on layers without a fill rule"
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
puts "fill: layer, shapes, area in um2, share of the die"
foreach layer $fill_layers {
  puts [format "fill: %-10s %8d %12.1f %6.2f%%" $layer $count($layer) $area($layer) \
    [expr {100.0 * $area($layer) / $die_area}]]
  if {$count($layer) == 0} {
    utl::error FLW 963 "no fill on $layer"
  }
}

# No fill shape may overlap an SRAM obstruction on its layer
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer == "NULL"} {
      continue
    }
    set box [$obs getBox]
    $transform apply $box
    lappend macro_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macro_boxes] == 0} {
  utl::error FLW 964 "no SRAM obstruction found"
}
# Index the obstructions in 50 um bins so that each fill shape is compared with its neighbours only
set bin [ord::microns_to_dbu 50]
foreach entry $macro_boxes {
  lassign $entry layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend obs_bins($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}
set overlaps 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set r [$fill getRect]
  set fx0 [$r xMin]; set fy0 [$r yMin]; set fx1 [$r xMax]; set fy1 [$r yMax]
  set candidates {}
  foreach bx [lsort -unique [list [expr {$fx0 / $bin}] [expr {$fx1 / $bin}]]] {
    foreach by [lsort -unique [list [expr {$fy0 / $bin}] [expr {$fy1 / $bin}]]] {
      if {[info exists obs_bins($layer,$bx,$by)]} {
        lappend candidates {*}$obs_bins($layer,$bx,$by)
      }
    }
  }
  foreach box $candidates {
    lassign $box x0 y0 x1 y1
    if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
      incr overlaps
      if {$overlaps <= 10} {
        puts "fill: on $layer at [ord::dbu_to_microns $fx0] [ord::dbu_to_microns $fy0] in an SRAM obstruction"
      }
      break
    }
  }
}
puts "fill: [llength $macro_boxes] SRAM obstruction shapes, $overlaps fill shapes over them"
if {$overlaps > 0} {
  utl::error FLW 965 "$overlaps fill shapes overlap SRAM obstructions"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
