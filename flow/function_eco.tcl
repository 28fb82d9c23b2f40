# Functional ECO on a routed pce

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_function_start.odb 5_function_start.sdc
set block [ord::get_db_block]

# Read the present RTL's netlist: the nets that a tie-high cell drives, and each flop's RESET_B net
set netlist [open $::env(PCE_FUNCTION_NETLIST)]
set text [read $netlist]
close $netlist
set tie_nets [dict create]
foreach {whole net} [regexp -all -inline {sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)\s*\);} $text] {
  dict set tie_nets [string trim $net] 1
}
set netlist_flops [dict create]
foreach {whole name pins} [regexp -all -inline {sg13g2_\w*df\w*\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {![regexp {\.RESET_B\(([^)]+)\)} $pins -> net]} {
    continue
  }
  set net [string trim $net]
  set tied [expr {[dict exists $tie_nets $net] || $net eq "1'h1" || $net eq "1'b1"}]
  regexp {^\\?([^$]+)} $name -> register
  dict set netlist_flops $register $tied
}
unset text
puts "function_eco: [dict size $netlist_flops] flops in the netlist, [llength [lsearch -all [dict values $netlist_flops] 1]] without a reset"

# Find the database's flops whose reset the netlist ties off
proc pce_register_name {inst} {
  regexp {^([^$]+)} [string map {\\ {}} [$inst getName]] -> register
  return $register
}

proc pce_is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

set targets {}
set found [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set register [pce_register_name $inst]
  if {![dict exists $netlist_flops $register]} {
    continue
  }
  dict set found $register 1
  set tied_now [pce_is_tied $reset]
  set tied_after [dict get $netlist_flops $register]
  if {$tied_now && !$tied_after} {
    utl::error FLW 981 "function_eco: $register has a reset in the netlist and none in the database"
  }
  if {!$tied_now && $tied_after} {
    lappend targets $inst
  }
}
dict for {register tied} $netlist_flops {
  if {$tied && ![dict exists $found $register]} {
    utl::error FLW 982 "function_eco: $register of the netlist has no flop in the database"
  }
}
puts "function_eco: [llength $targets] flops to take out of reset"

# Write the database as it is when nothing changes
if {[llength $targets] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Take the fill out and note where every cell stands
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Tie each flop's RESET_B high by a tie cell beside it, in the order of the flops' names
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set touched [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $targets] {
  set reset [$inst findITerm RESET_B]
  set old_net [$reset getNet]
  dict set touched [$old_net getName] $old_net
  $reset disconnect
  set plain [string map {\\ {} [ _ ] {} $ _ . _} [pce_register_name $inst]]
  set tie [odb::dbInst_create $block $tie_master "function_tie_${plain}"]
  set net [odb::dbNet_create $block "function_tie_${plain}_net"]
  [$tie findITerm L_HI] connect $net
  $reset connect $net
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  puts "function_eco: [pce_register_name $inst] off [$old_net getName], tied by [$tie getName]"
}
global_connect

# Remove the reset buffers that are left without a load, and route their input nets again
set removed_buffers 0
set progress 1
while {$progress} {
  set progress 0
  foreach net [dict values $touched] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    puts "function_eco: [$driver getName] drives nothing now and is removed"
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set touched [$input_net getName] $input_net
    incr removed_buffers
    set progress 1
    break
  }
}

# Legalize the tie cells while every other cell holds still
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net of a new or moved cell and every net that lost a pin
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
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
puts "function_eco: $changed new or moved cells, $removed_buffers buffers removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_function.rpt

# Route the open nets in detail with the flow's arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/function_route_drc.rpt -verbose 1 {*}$additional_args

# Check antennas, then fill and supplies
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/function_route_drc.rpt -verbose 1 {*}$additional_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/function_antennas.log
if {![design_is_routed]} {
  utl::error FLW 983 "function_eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database and constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
