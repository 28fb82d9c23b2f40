# Antenna ECO on a revision's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_antenna_start.odb 6_antenna_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set margin 0.8

# Read the gate area of every cell input from the cell LEF
set gate_area [dict create]
set lef [open $::env(SC_LEF)]
set macro ""
set pin ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
    dict set gate_area $macro $pin $area
  }
}
close $lef

# One round: list each violating input with the factor by which its ratio exceeds its limit, give it a
# larger gate and route its nets again; returns the count of resized cells
proc antenna_round {round} {
  global block db gate_area margin
  set report $::env(REPORTS_DIR)/antenna_round$round.rpt
  if {![check_antennas -report_file $report]} {
    return 0
  }
  set excess [dict create]
  set pin_name ""
  set actual 0.0
  set listing [open $report]
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name]} {
    } elseif {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> actual]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required] && $required > 0} {
      set factor [expr {$actual / $required}]
      if {![dict exists $excess $pin_name] || [dict get $excess $pin_name] < $factor} {
        dict set excess $pin_name $factor
      }
    }
  }
  close $listing
  puts "antenna_eco: round $round, [dict size $excess] violating inputs"

  # Upsize each violating cell to the smallest drive of its kind whose larger gate brings the ratio
  # within the margin: the ratio divides the wire's area by the gate area, and the router's diodes did
  # not clear these pins
  set changed {}
  dict for {pin_name factor} $excess {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 971 "antenna_eco: no instance $inst_name"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
      utl::error FLW 972 "antenna_eco: $master of $inst_name has no drive strengths to choose from"
    }
    set area [dict get $gate_area $master $term_name]
    set needed [expr {$area * $factor / $margin}]
    set choice ""
    set sizes {}
    foreach name [dict keys $gate_area] {
      if {[regexp "^${family}(\[0-9\]+)\$" $name -> size]} {
        lappend sizes $size
      }
    }
    foreach candidate [lsort -integer $sizes] {
      set name "${family}${candidate}"
      if {$candidate > $drive && [dict exists $gate_area $name $term_name]
          && [dict get $gate_area $name $term_name] >= $needed} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} {
      utl::error FLW 973 "antenna_eco: no size of $family has a gate of $needed um2 on $term_name for $pin_name"
    }
    puts [format "antenna_eco: %s over its limit by %.2f, %s to %s" $pin_name $factor $master $choice]
    $inst swapMaster [$db findMaster $choice]
    lappend changed $inst
  }

  if {[llength $changed] > 0} {
    remove_fillers
    global_route -start_incremental

    # Legalize the changed cells while every other cell holds still
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the changed cells' nets again
    set touched [dict create]
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "antenna_eco: [llength $changed] cells resized, [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna.rpt

    set additional_args ""
    append_env_var additional_args dbProcessNode -db_process_node 1
    append_env_var additional_args OR_SEED -or_seed 1
    append_env_var additional_args OR_K -or_k 1
    append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -output_drc $::env(REPORTS_DIR)/antenna_route_drc.rpt -verbose 1 {*}$additional_args
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }

  return [llength $changed]
}

# Rounds until the router leaves no violation, since a rerouted net can move one to another input
set round 1
while {$round <= 4 && [antenna_round $round] > 0} {
  incr round
}

# Fail on any violation left or any net left open
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_after.rpt]} {
  utl::error FLW 974 "antenna_eco: violations remain, see antenna_after.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 975 "antenna_eco: nets left unrouted"
}
puts "antenna_eco: no antenna violation"

write_db $::env(RESULTS_DIR)/6_fill_start.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_fill_start.sdc
