# DEF, netlist and abstract of the routed database

read_db $::env(PCE_DATABASE)
set block [ord::get_db_block]
set folder $::env(PCE_VIEW_DIR)

write_def $folder/pce.def
puts "views: wrote pce.def"

# Leave the fill cells out of the netlist, and keep the antenna diodes, which LVS sees
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $folder/pce.v
puts "views: wrote pce.v without [llength $fill] fill masters"

# Obstruct every layer that the block uses, Metal1 to TopMetal1, over the whole outline. TopMetal2
# and the via below it stay free, so the chip can route over the block and reach the supply pins.
write_abstract_lef -bloat_occupied_layers $folder/pce.lef.body
set file [open $folder/pce.lef.body]
set body [read $file]
close $file
file delete $folder/pce.lef.body
set file [open $folder/pce.lef w]
puts $file "# $::env(PCE_VIEW_COMMAND): write_abstract_lef -bloat_occupied_layers on the routed database"
puts -nonewline $file $body
close $file

set pins [regexp -all -inline -line {^  PIN \S+} $body]
puts "views: wrote pce.lef, [llength $pins] pins for [llength [$block getBTerms]] ports"
