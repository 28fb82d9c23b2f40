# Clock tree follow-up of pce

# Measure the register leaves of the built tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set leaves [mean_clock_arrival clk_core slow]
set lead 1.0
set target [expr {$leaves - $lead}]
puts [format "cts: register leaves at %.3f ns, SRAM clock target %.3f ns" $leaves $target]

# Return the slow-corner clock arrival of the rising edge at a pin. Only clock tags count, because the
# worst arrival at a tree buffer can come from a data path that uses the clock.
proc pce_clock_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Walk the ungated clk_core tree from its port through the buffers, keeping each buffer's output
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set candidates [list [list 0.0 [$port getNet] [list [[$port getBBox] xMin] [[$port getBBox] yMin]]]]
set queue [list [$port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set arrival [pce_clock_arrival "[$inst getName]/X"]
    if {$arrival ne "" && $arrival <= $leaves} {
      lappend candidates [list $arrival [$output getNet] [$inst getLocation]]
    }
    lappend queue [$output getNet]
  }
}
puts "cts: [llength $candidates] points on the ungated clk_core tree"

# Hang each SRAM clock pin on the tree point nearest the target, the closer one of equals
foreach item $::pce_sram_clocks {
  set name [lindex $item 0]
  set inst [$block findInst $name]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate arrival net location
    lassign $location x y
    set cost [list [expr {round(abs($arrival - $target) * 20)}] [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $net $arrival]
    }
  }
  [$inst findITerm A_CLK] connect [lindex $best 1]
  puts [format "cts: %s clock on %s (%.3f ns at the driver)" $name [[lindex $best 1] getName] [lindex $best 2]]
}

# Buffer the new clock branches, then report how far ahead of the leaves the SRAMs are clocked
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $::pce_sram_clocks {
  set name [lindex $item 0]
  set arrival [pce_clock_arrival "$name/A_CLK"]
  if {$arrival eq ""} {
    utl::error FLW 943 "$name/A_CLK has no clock arrival"
  }
  puts [format "cts: %s/A_CLK at %.3f ns, %.3f ns ahead of the leaves" $name $arrival [expr {$leaves - $arrival}]]
}

# Re-read the constraints so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the built tree. Setup keeps 0.2 ns in hand here, because the trial
# clock tree repaired to +0.001 ns at placement parasitics and global-route parasitics read worse;
# the route stage then repairs to zero. Only this stage's process sees the changed margin.
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
