# Pin placement of pce

source $::env(PCE_GEOMETRY_TCL)

set block [ord::get_db_block]

# Return the bits of a bus, lowest first, or the scalar port itself
proc bus_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  if {![llength $bits]} {
    utl::error FLW 911 "no port $name"
  }
  return $bits
}

# Spread pins evenly over a band of one edge, alternating over the given layers
proc place_row {names edge band layers} {
  lassign $::pce_die die_left die_bottom die_right die_top
  lassign $band low high
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set layer_count [llength $layers]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % $layer_count}]]
    switch $edge {
      west  { set location [list $die_left [expr {round($position / 0.42) * 0.42}]]; set size {0.80 0.30} }
      east  { set location [list $die_right [expr {round($position / 0.42) * 0.42}]]; set size {0.80 0.30} }
      south { set location [list [expr {round($position / 0.48) * 0.48}] $die_bottom]; set size {0.30 0.80} }
      north { set location [list [expr {round($position / 0.48) * 0.48}] $die_top]; set size {0.30 0.80} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from $low to $high um"
}

# Gather one lane's pins, lane 0 with the frame mark
set sample_bits [bus_bits $block west_sample]
set valid_bits [bus_bits $block west_valid]
set lanes [llength $valid_bits]
set lane_width [expr {[llength $sample_bits] / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_pins($lane) {}
  if {$lane == 0} {
    lappend lane_pins($lane) west_frame
  }
  lappend lane_pins($lane) [lindex $valid_bits $lane]
  lappend lane_pins($lane) {*}[lrange $sample_bits [expr {$lane * $lane_width}] [expr {($lane + 1) * $lane_width - 1}]]
}

# Place lanes 0 and 1 below the table cluster, the others above it
set below {}
set above {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $lanes / 2} {
    lappend below {*}$lane_pins($lane)
  } else {
    lappend above {*}$lane_pins($lane)
  }
}
place_row $below west $::pce_band(west_low) {Metal3}
place_row $above west $::pce_band(west_high) {Metal3}

# Place the result link on the east edge
set east_pins [concat east_ready east_valid east_last [bus_bits $block east_data]]
place_row $east_pins east $::pce_band(east) {Metal3}

# Place the sequencer pins between the north state SRAMs
set north_pins [concat seq_point_start [bus_bits $block seq_freq_index] seq_ready [bus_bits $block seq_locked]]
place_row $north_pins north $::pce_band(north) {Metal2 Metal4}

# Place the register port, clocks, resets and test pins between the south state SRAMs
set south_pins [concat csr_req csr_write [bus_bits $block csr_addr] [bus_bits $block csr_wdata] \
  csr_ack csr_error [bus_bits $block csr_rdata] \
  rst_csr_n clk_csr clk_core rst_core_n \
  test_mode scan_enable [bus_bits $block scan_in] [bus_bits $block scan_out]]
place_row $south_pins south $::pce_band(south) {Metal2 Metal4}

# Check that every port found a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 912 "port [$bterm getName] has no place"
  }
}
