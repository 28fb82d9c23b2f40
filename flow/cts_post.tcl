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

# Return the buffer outputs of the ungated clk_core tree that are clocked no later than the leaves,
# with their arrival and place, from the port down
proc pce_tree_points {block leaves} {
  sta::worst_slack_cmd max
  set port [$block findBTerm clk_core]
  set points [list [list 0.0 [$port getNet] [list [[$port getBBox] xMin] [[$port getBBox] yMin]]]]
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
        lappend points [list $arrival [$output getNet] [$inst getLocation]]
      }
      lappend queue [$output getNet]
    }
  }
  return $points
}

# Connect a pin to the tree point nearest in arrival to the target, in steps of 50 ps, then nearest in place
proc pce_hang {pin target points} {
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best ""
  foreach point $points {
    lassign $point arrival net location
    lassign $location x y
    set cost [list [expr {round(abs($arrival - $target) * 20)}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $net $arrival]
    }
  }
  $pin connect [lindex $best 1]
  return [lrange $best 1 2]
}

# Hang each SRAM clock pin on the tree point nearest the target
set block [ord::get_db_block]
set points [pce_tree_points $block $leaves]
puts "cts: [llength $points] points on the ungated clk_core tree"
foreach item $::pce_sram_clocks {
  set name [lindex $item 0]
  lassign [pce_hang [[$block findInst $name] findITerm A_CLK] $target $points] net arrival
  puts [format "cts: %s clock on %s (%.3f ns at the driver)" $name [$net getName] $arrival]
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

# Return the mean slow-corner clock arrival of a port group's registers, midway between early and late
# as sign-off takes it
proc pce_group_arrival {names} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $names {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core slow]} {
      utl::error FLW 945 "$name/CLK has no clock arrival"
    }
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals clk_core slow]]}]
  }
  return [expr {$total / [llength $names]}]
}

# Hang each port group's tree where its registers come out at the leaves' mean. A first place measures
# the group's own delay, then the nearest tree points that leave about that much time are each tried,
# and the one that brings the registers closest to the leaves is kept.
set points [pce_tree_points $block $leaves]
foreach item $::pce_port_roots {
  lassign $item group root names
  set input [[$block findInst $root] findITerm A]
  pce_hang $input [expr {$leaves - 0.8}] $points
  estimate_parasitics -placement
  set delay [expr {[pce_group_arrival $names] - [pce_clock_arrival $root/A]}]
  $input disconnect
  lassign [[$input getInst] getLocation] root_x root_y
  set nearby {}
  foreach point $points {
    lassign $point arrival net location
    if {abs($arrival + $delay - $leaves) <= 0.25} {
      lassign $location x y
      lappend nearby [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $net $arrival]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 5] {
    lassign $candidate distance net arrival
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[pce_group_arrival $names] - $leaves}]
    $input disconnect
    puts [format "cts: port group %s tried on %s (%.3f ns, %d um away), registers %+.3f ns from the leaves" \
      $group [$net getName] $arrival [expr {$distance / 1000}] $offset]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 946 "port group $group found no tree point near [format %.3f [expr {$leaves - $delay}]] ns"
  }
  $input connect [lindex $best 1]
  puts [format "cts: port group %s on %s, own delay %.3f ns, registers %+.3f ns from the leaves" \
    $group [[lindex $best 1] getName] $delay [lindex $best 0]]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Report how far the registers on port paths, gated ones too, are clocked from their clock's mean
set ::clock_tree_built 1
set objects [concat [get_fanout -from [get_ports {west_* seq_point_start seq_freq_index* east_ready csr_*}] -flat -endpoints_only] \
  [get_fanin -to [get_ports {seq_ready seq_locked* east_* csr_ack csr_error csr_rdata*}] -flat -startpoints_only]]
set port_registers [dict create]
foreach object $objects {
  if {![catch {get_cells -of_objects $object} cell] && [llength $cell] && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach clock {clk_core clk_csr} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set worst 0.0
    set count 0
    set worst_name ""
    foreach name [dict keys $port_registers] {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise 1]
      if {![dict exists $arrivals $clock $corner]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - $mean}]
      incr count
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "cts: %s at the %s corner, %d port registers, mean %.3f ns, worst %+.3f ns at %s" \
      $clock $corner $count $mean $worst $worst_name]
  }
}

# Re-read the constraints so that port budgets count from the built tree's mean arrival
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
