# Clock tree preparation of pce

# Take the SRAM clock pins off the clock net, so that the tree builder balances only the registers.
# The follow-up script hangs them back on the built tree about 1.0 ns ahead of the register leaves,
# which covers the SRAM input hold at the slow corner.
set block [ord::get_db_block]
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
