# SRAM input hold report

foreach lib $::env(PCE_LIBS) {
  read_liberty $lib
}
read_db $::env(PCE_DATABASE)
read_spef $::env(PCE_SPEF)

# Time as sign-off does, on the built tree with the test controls held off
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(PCE_SDC)
report_worst_slack -min -digits 3

# Collect the SRAM inputs, clock pins apart
set data_pins {}
set clock_pins {}
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[string match *_CLK [get_property $pin name]]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
}
puts "sram_hold: [llength $data_pins] SRAM inputs, [llength $clock_pins] SRAM clock pins"
if {[llength $data_pins] == 0 || [llength $clock_pins] == 0} {
  puts "SRAM_HOLD FAIL: no SRAM pins found"
  exit 1
}

# Report each SRAM's clock arrival
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "sram_hold: clock %-60s arrival %.3f ns" [get_full_name $pin] $arrival]
}

# Report the register leaves' arrival for comparison
set leaves [get_pins -hierarchical */CLK -filter "direction == input"]
set arrivals {}
foreach pin $leaves {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
puts [format "sram_hold: %d register clock pins, arrival %.3f to %.3f ns, median %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

# Report the worst hold at the SRAM inputs
set worst ""
set failing 0
foreach pin $data_pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  if {$slack < 0} {
    incr failing
  }
}
if {$worst eq ""} {
  puts "SRAM_HOLD FAIL: no timed SRAM input"
  exit 1
}
puts [format "sram_hold: worst hold slack at an SRAM input %.3f ns at %s, %d inputs below 0" $worst \
  [get_full_name $worst_pin] $failing]
report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 3
