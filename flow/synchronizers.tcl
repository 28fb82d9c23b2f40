# Synchronizer instances of pce, from the elaborated hierarchy

yosys -import
foreach view [split $::env(PCE_LIBS)] {
  read_liberty -lib $view
}
read_slang -D SYNTHESIS --keep-hierarchy --top pce {*}$::env(PCE_RTL_FILES)
hierarchy -top pce

# Write one instance path a line, the top's name left out
set paths {}
foreach module [tee -q -s result.string select -list-mod =*] {
  if {[regexp {^\\?(pce_sync|pce_sync_clear|pce_reset_sync)\$[^.]+\.(\S+)$} $module -> kind path]} {
    lappend paths $path
  }
}
set out [open $::env(PCE_SYNC_LIST) w]
puts $out [join [lsort $paths] "\n"]
close $out
puts "synchronizers: [llength $paths] instances"
