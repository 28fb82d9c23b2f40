# Flow checks of pce after global placement

set failures 0
proc fail {message} {
  puts "ci_flow_checks: FAIL $message"
  incr ::failures
}
proc ok {message} {
  puts "ci_flow_checks: ok   $message"
}

# Read the placed database with the slow views
foreach view $::env(PCE_LIBS) {
  read_liberty $view
}
read_db $::env(PCE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ci_flow_checks: read $::env(PCE_DATABASE)"

# Record every query in the constraints that matches nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_registers} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(PCE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks all_registers} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
foreach query $::empty_queries {
  fail "the constraints query '$query' matches nothing"
}
if {![llength $::empty_queries]} {
  ok "every query in $::env(PCE_SDC) matches"
}

# Hold each exception to the paths it is written for
foreach {from to} {clk_csr clk_core clk_core clk_csr} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
  if {![llength $paths]} {
    fail "the crossing bound from $from to $to matches no path"
  } else {
    ok "the crossing bound from $from to $to matches paths"
  }
}

# Find unconstrained endpoints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  foreach line [lrange [split [string trim $report] "\n"] 0 20] {
    puts "ci_flow_checks:   $line"
  }
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
} else {
  ok "check_setup is clean"
}

# Hold every macro to a legal place
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is [$inst getOrient]"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [$other getName] > $name} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "$name overlaps [$other getName]"
      }
    }
  }
}
ok "$macros macros checked for placement, orientation, grid, core and overlap"

# Collect the grid's vias onto Metal4, by net
foreach net {VDD VSS} {
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend vias($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# Find supply pins without a net, and macro supply shapes that no via reaches
set open_pins 0
set open_shapes 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      if {[incr open_pins] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set reached 0
      foreach via $vias([$net getName]) {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$shape xMax] && [$shape xMin] < $x1 && $y0 < [$shape yMax] && [$shape yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {!$reached && [incr open_shapes] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has a shape at ([expr {[$shape xMin] / double($dbu)}], [expr {[$shape yMin] / double($dbu)}]) that the grid does not reach"
      }
    }
  }
}
if {$open_pins == 0 && $open_shapes == 0} {
  ok "every supply pin is on VDD or VSS, and the grid reaches every SRAM supply shape"
} else {
  puts "ci_flow_checks: $open_pins supply pins off the supply nets, $open_shapes SRAM supply shapes unreached"
}

if {$failures} {
  puts "ci_flow_checks: FAILED, $failures problems"
  exit 1
}
puts "ci_flow_checks: PASSED"
