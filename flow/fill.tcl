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
# - SRAMs: no Metal1 to Metal4 fill over an SRAM's outline, since its layout draws more there than its
#   abstract's obstructions show; this script fails when a fill shape overlaps one. Metal5 and TopMetal1
#   over the SRAMs, which the SRAMs do not draw, are filled.
#
# Activ and GatPoly fill are added to the GDS alone (scripts/fill_active.py).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fill_start.odb 6_fill_start.sdc
set block [ord::get_db_block]

if {[llength [$block getFills]] != 0} {
  utl::error FLW 961 "the start database has fill already"
}

# Keep Metal1 to Metal4 fill off the SRAMs' whole outlines, where their layouts draw more than their
# abstracts' obstructions show: an obstruction over each outline on those layers while density_fill runs
set tech [[ord::get_db] getTech]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  utl::error FLW 964 "no SRAM found"
}
set keep_out {}
foreach inst $srams {
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

log_cmd density_fill -rules $::env(PCE_FILL_RULES)

foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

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

# No Metal1 to Metal4 fill shape may overlap an SRAM's outline
set overlaps 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
    continue
  }
  set r [$fill getRect]
  foreach inst $srams {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] && [$r xMax] > [$b xMin] && [$r yMin] < [$b yMax] && [$r yMax] > [$b yMin]} {
      incr overlaps
      if {$overlaps <= 10} {
        puts "fill: $layer fill at [ord::dbu_to_microns [$r xMin]] [ord::dbu_to_microns [$r yMin]] over [$inst getName]"
      }
      break
    }
  }
}
puts "fill: [llength $srams] SRAMs, $overlaps Metal1 to Metal4 fill shapes over them"
if {$overlaps > 0} {
  utl::error FLW 965 "$overlaps fill shapes overlap SRAMs on Metal1 to Metal4"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
