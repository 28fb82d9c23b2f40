# Scan replacement of pce

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set inverter_master [$db findMaster sg13g2_inv_1]
set enable_net [[$block findBTerm scan_enable] getNet]

# Record the standard-cell area before scan
set cell_area 0.0
set cell_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
}
puts [format "scan: standard-cell area before replacement %.0f um2 in %d cells" $cell_area $cell_count]

# Return the net on a pin, or an empty string
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Swap every flop for the scan flop under the same name and nets
set replaced 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} {
    continue
  }
  set name [$inst getName]
  foreach pin {D CLK RESET_B Q Q_N} {
    set nets($pin) [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B} {
    [$scan findITerm $pin] connect $nets($pin)
  }
  [$scan findITerm SCE] connect $enable_net

  # Rebuild an inverted output with an inverter, since the scan flop has Q only
  if {$nets(Q_N) ne ""} {
    if {$nets(Q) eq ""} {
      set nets(Q) [odb::dbNet_create $block "${name}_q"]
    }
    set inverter [odb::dbInst_create $block $inverter_master "${name}_qn"]
    [$inverter findITerm A] connect $nets(Q)
    [$inverter findITerm Y] connect $nets(Q_N)
    incr inverted
  }
  if {$nets(Q) ne ""} {
    [$scan findITerm Q] connect $nets(Q)
  }
  incr replaced
}
puts "scan: replaced $replaced flops by sg13g2_sdfrbpq_1, $inverted with an inverter for Q_N"

# Stop on any other storage cell, which the chains would miss
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl|sdfbb)} $master_name]} {
    utl::error FLW 921 "[$inst getName] ($master_name) is a storage cell without scan"
  }
}
