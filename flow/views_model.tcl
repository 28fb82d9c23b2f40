# Timing model of one corner

# Load this corner alone, since with several corners loaded the fast model takes the slow clock-to-output
foreach lib $::env(PCE_LIBS) {
  read_liberty $lib
}
read_db $::env(PCE_DATABASE)
read_spef $::env(PCE_SPEF)

# Stop on a net that has loads but no parasitics, which is a SPEF of another database
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing {}
foreach name [regexp -all -inline -line {^ \S+$} $report] {
  set net [[sta::find_pin [string trim $name]] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing [string trim $name]
  }
}
if {[llength $missing]} {
  puts "VIEWS FAIL: [llength $missing] loaded drivers without parasitics in [file tail $::env(PCE_SPEF)], first [lindex $missing 0]"
  exit 1
}
puts "views: every loaded net has parasitics from [file tail $::env(PCE_SPEF)]"

# Read the functional constraints without port drivers and loads. The chip supplies both, and
# write_timing_model would count the driver of clk_core (about 0.45 ns at the slow corner) into
# every arc of the model. The test controls stay free, as in the flow, so the scan ports keep
# their arcs.
set file [open $::env(PCE_SDC)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^\s*set_(driving_cell|load)\s.*$} $constraints {} constraints]
puts "views: $dropped port driver and load lines left out of [file tail $::env(PCE_SDC)]"
set ::clock_tree_built 1
uplevel #0 $constraints

# Report the clock latency that the model carries
foreach clock {clk_core clk_csr} {
  puts [format "views: %s mean register clock arrival %.3f ns without a port driver" $clock [mean_clock_arrival $clock]]
}

# Write the model, then put the command that made it on the first line
set liberty $::env(PCE_LIBERTY)
write_timing_model -library_name pce_$::env(PCE_CORNER) -cell_name pce $liberty.body
set file [open $liberty.body]
set body [read $file]
close $file
set file [open $liberty w]
puts $file "/* $::env(PCE_VIEW_COMMAND): write_timing_model, $::env(PCE_CORNER), functional mode, propagated clocks */"
puts -nonewline $file $body
close $file
file delete $liberty.body
puts "views: wrote [file tail $liberty]"
