# Floorplan facts of a placed pce database

set out [open $::env(PCE_DUMP) w]
read_db $::env(PCE_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# Outline and rows
puts $out "DIE [box [$block getDieArea]]"
puts $out "CORE [box [$block getCoreArea]]"

# Macros, cells and keep-outs
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    puts $out "UNPLACED [$inst getName]"
  } else {
    puts $out "CELL [$inst getName] [$master getName] [box [$inst getBBox]]"
  }
}
puts $out "CELLS $cells [format %.1f $cell_area]"
foreach blockage [$block getBlockages] {
  puts $out "KEEPOUT [box [$blockage getBBox]] [$blockage isSoft]"
}

# Ports and supply pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "PIN [$bterm getName] $type [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

# Layers of special wiring
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict incr layers "[$net getName] [[$wire getTechLayer] getName]"
    }
  }
}
dict for {key count} $layers {
  puts $out "SWIRE $key $count"
}

# Scan chains, traced from each scan input through buffers and the hold repair's delay cells to the
# next scan data pin
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Follow a clock net back to its port through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [sinks $net]
    if {[llength $next] != 1} {
      set end "BROKEN [llength $next]"
      break
    }
    set item [lindex $next 0]
    if {[string match scan_out* $item]} {
      set end $item
      break
    }
    lappend members [$item getName]
    set net [[$item findITerm Q] getNet]
  }
  puts $out "CHAIN $chain [llength $members] $end"
  foreach member $members {
    puts $out "LINK $chain $member [clock_root [[[$block findInst $member] findITerm CLK] getNet]]"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Flip-flops and latches; the delay cells (sg13g2_dlygate*) are neither
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    puts $out "FLOP [$inst getName] $master"
  }
}
close $out
