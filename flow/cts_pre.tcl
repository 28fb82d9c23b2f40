# Clock tree preparation of pce

set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Take the SRAM clock pins off the clock net, so that the tree builder balances only the registers.
# The follow-up script hangs them back on the built tree about 1.0 ns ahead of the register leaves,
# which covers the SRAM input hold at the slow corner.
set ::pce_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock net"
  }
  lappend ::pce_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::pce_sram_clocks] != 8} {
  utl::error FLW 942 "took [llength $::pce_sram_clocks] SRAM clock pins off the tree, expected 8"
}
puts "cts: [llength $::pce_sram_clocks] SRAM clock pins off net [lsort -unique [lmap item $::pce_sram_clocks {lindex $item 1}]]"

# Return the clock pins on clk_core of the registers that a port group reads or drives
proc pce_port_registers {block clock_net inputs outputs} {
  set objects {}
  if {[llength $inputs]} {
    lappend objects {*}[get_fanout -from [get_ports $inputs] -flat -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend objects {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only]
  }
  set pins [dict create]
  foreach object $objects {
    if {[catch {get_cells -of_objects $object} cell] || ![llength $cell]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
      dict set pins [$inst getName] $pin
    }
  }
  return [dict values $pins]
}

# Split located pins into clusters of at most limit pins by halving the longer side at the median
proc pce_bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pce_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [pce_bisect [lrange $sorted $half end] $limit]]
}

# Give a port group its own tree of sg13g2_buf_16 near its registers, eight loads a buffer, each buffer
# at the centre of its loads. The root's input stays open: the follow-up script hangs it on the built
# tree where the group's registers come out at the mean arrival of all registers.
proc pce_port_tree {block master group pins} {
  set items [lmap pin $pins {
    set box [[$pin getInst] getBBox]
    list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set level 0
  set buffers 0
  while {1} {
    set next {}
    set index 0
    foreach cluster [pce_bisect $items 8] {
      set name "clkport_${group}_${level}_${index}"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]] / [llength $cluster])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]]] / [llength $cluster])}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      foreach item $cluster {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $net
      }
      lappend next [list [$inst findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  puts "cts: port group $group, [llength $pins] registers under $buffers buffers in $level levels"
  return [lindex $items 0 0]
}

# Port groups: the west lanes, the sequencer and the result link
set ::pce_port_roots {}
foreach {group inputs outputs} {
  west {west_valid* west_sample* west_frame} {}
  seq {seq_point_start seq_freq_index*} {seq_ready seq_locked*}
  east {east_ready} {east_valid east_last east_data*}
} {
  set pins [pce_port_registers $block $clock_net $inputs $outputs]
  if {![llength $pins]} {
    utl::error FLW 944 "port group $group has no register on clk_core"
  }
  set parts [dict create $group $pins]

  # Split the west lanes at the table cluster, since their pins lie below and above it
  if {$group eq "west"} {
    source $::env(PCE_GEOMETRY_TCL)
    set middle [expr {([lindex $::pce_cluster 1] + [lindex $::pce_cluster 3]) / 2 * [$block getDbUnitsPerMicron]}]
    set parts [dict create west_low {} west_high {}]
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      dict lappend parts [expr {$y < $middle ? "west_low" : "west_high"}] $pin
    }
  }

  dict for {name part} $parts {
    set names [lmap pin $part {[$pin getInst] getName}]
    set root [[pce_port_tree $block $buffer_master $name $part] getInst]
    lappend ::pce_port_roots [list $name [$root getName] $names]
  }
}
global_connect
