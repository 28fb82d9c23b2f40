# Timing ECO on the routed pce

# Load the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The scan stitching names each scan input's buffer and net after the port bit, as in scan_in[3]_buffer.
# OpenSTA's SPEF reader does not match such names, so sign-off found those nets unannotated: give them
# plain names (scan_in_3_buffer) before anything is read.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(scan_(?:in|out))\[([0-9]+)\](_[a-z_]+)$} [$object getName] -> port bit suffix]} {
    set name "${port}_${bit}${suffix}"
    puts "eco: [$object getName] is now $name"
    $object rename $name
  }
}

# Read sign-off's parasitics, one file for each corner from PCE_SPEF_DIR
foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(PCE_SPEF_DIR)/${corner}_*.spef]
  if {[llength $files] != 1} {
    utl::error FLW 951 "expected one SPEF for corner $corner in $::env(PCE_SPEF_DIR), found [llength $files]"
  }
  log_cmd read_spef -corner $corner [lindex $files 0]
}

proc pce_eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
pce_eco_report "before repair"

# Repair with the routed wires in place; nets that change are routed globally again. The fill cells go
# first, so that only logic cells are compared afterwards.
remove_fillers
global_route -start_incremental

# Note where every cell stands, so that new, resized and moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The resizer may change a cell's footprint here: changed cells are legalized below while the rest hold still
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_SLACK_MARGIN) $::env(PCE_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PCE_ECO_HOLD_MARGIN)

# Hold first: delay buffers need no estimate of the wire they are put on
repair_timing_helper -hold

# With extracted parasitics the resizer can size cells but cannot buffer a net (RSZ-0075 on this kit and
# design), and global-route estimates read far better than the extraction on the long nets that set the
# worst paths. So cells are sized on sign-off's parasitics, and buffers go in by rule below.
repair_timing_helper -setup -skip_buffering

# Text of a report, for the rules below
proc pce_report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Pins that a check type reports as violated, with the section they stand in
proc pce_violators {} {
  set section ""
  set result {}
  foreach line [split [pce_report_text report_check_types -max_slew -max_capacitance -max_fanout -violators] "\n"] {
    switch -regexp -- $line {
      {^max slew} { set section slew }
      {^max capacitance} { set section capacitance }
      {^max fanout} { set section fanout }
      {VIOLATED} { lappend result [list $section [lindex $line 0]] }
    }
  }
  return $result
}

proc pce_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Put a buffer of the cell given in front of the loads given, beside the pin given
proc pce_insert {cell net loads pin kind} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [pce_location $pin] \
    -buffer_name eco_${kind} -net_name eco_${kind}_net
}

# What to buffer, decided on sign-off's parasitics before any buffer goes in, since new nets carry no
# parasitics and the old ones keep their extracted load until the router has run:
# - a driver over a capacitance or slew limit: a strong buffer beside it takes all its loads;
# - an input over a slew limit: a buffer beside it takes that input alone;
# - a driver over the fanout limit: a buffer takes half of its loads;
# - a net on a failing setup path whose edge at a load is slower than PCE_ECO_SLOW_EDGE ns: a strong
#   buffer beside its driver takes all its loads.
proc pce_targets {} {
  set targets {}
  set seen [dict create]

  # The last round, with PCE_ECO_SRAM_OUTPUT_CAP set, applies the SRAM output rule alone. Its fanout
  # check counts antenna diodes as loads, which sign-off does not, and in a third round it split a clock
  # net by name and moved a clock gate 0.7 ns late.
  set last_round [expr {[info exists ::env(PCE_ECO_SRAM_OUTPUT_CAP)] && $::env(PCE_ECO_SRAM_OUTPUT_CAP) ne ""}]
  foreach item [expr {$last_round ? {} : [pce_violators]}] {
    lassign $item section name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    # An input is handled for itself, since one net can feed several slow inputs (the table SRAMs share
    # their write data); a driver once for its net
    set key [expr {$section ne "fanout" && [get_property $pin direction] eq "input" ? $name : [get_full_name $net]}]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    if {$section eq "fanout"} {
      lappend targets [list fanout $name]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend targets [list load $name]
    } else {
      lappend targets [list drive $name]
    }
  }
  # report_check_types -violators leaves out the SRAM outputs over their capacitance limit (64 fF at the
  # slow corner), though the same report without -violators lists them, and sign-off holds the pins to
  # it. With PCE_ECO_SRAM_OUTPUT_CAP set (pF), each SRAM output whose net carries more gets a buffer.
  if {$last_round} {
    foreach pin [get_pins -hierarchical */A_DOUT*] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      if {![regexp {Total capacitance: [0-9.e-]+-([0-9.e-]+)} [pce_report_text report_net -digits 6 [get_full_name $net]] -> load]} {
        utl::error FLW 952 "no capacitance reported for net [get_full_name $net]"
      }
      if {$load > $::env(PCE_ECO_SRAM_OUTPUT_CAP)} {
        dict set seen [get_full_name $net] 1
        puts [format "eco: SRAM output %s drives %.1f fF" [get_full_name $pin] [expr {$load * 1000}]]
        lappend targets [list drive [get_full_name $pin]]
      }
    }
  }

  foreach path [expr {$last_round ? {} : [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0]}] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $::env(PCE_ECO_SLOW_EDGE)} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        lappend targets [list drive [get_full_name $driver]]
      }
    }
  }
  return $targets
}

proc pce_apply {targets} {
  set count [dict create fanout 0 load 0 drive 0]
  foreach item $targets {
    lassign $item kind name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    switch $kind {
      fanout {
        # On a clock net the SRAM clock pins move, which are taken early anyway (design review R13)
        set sram_clocks {}
        foreach load $loads {
          if {[regexp {/A_CLK$} [get_full_name $load]]} {
            lappend sram_clocks $load
          }
        }
        if {[llength $sram_clocks] >= 2} {
          pce_insert sg13g2_buf_16 $net $sram_clocks $pin fanout
        } else {
          # Groups of eight loads, each behind a buffer of its own, until the driver keeps at most eight
          set sorted [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $loads]
          while {[llength $sorted] > 7} {
            pce_insert sg13g2_buf_4 $net [lrange $sorted 0 7] $pin fanout
            set sorted [lrange $sorted 8 end]
          }
        }
      }
      load {
        pce_insert sg13g2_buf_4 $net $pin $pin load
      }
      drive {
        pce_insert sg13g2_buf_8 $net $loads $pin drive
      }
    }
    dict incr count $kind
  }
  puts "eco: buffers for fanout [dict get $count fanout], input edges [dict get $count load], drivers [dict get $count drive]"
}

pce_eco_report "after sizing"
pce_apply [pce_targets]

# Give each output port a buffer of its own where logic shares its net, as the scan outputs, which
# the stitching joins to the last flop of each chain
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set plain [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block "eco_port_${plain}"]
  set buffer [odb::dbInst_create $block $port_master "eco_port_${plain}_buffer"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers output ports given a buffer"

# Split clock nets whose far sinks see a slow edge: a buffer beside the slowest sink takes every sink
# of that net within 150 um of it. Those sinks' latency changes by about one buffer delay less the wire's.
set slow_sinks [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $::env(PCE_ECO_CLOCK_EDGE)} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $slow_sinks $name] || $slew > [lindex [dict get $slow_sinks $name] 1]} {
    dict set slow_sinks $name [list $pin $slew]
  }
}
foreach name [dict keys $slow_sinks] {
  lassign [dict get $slow_sinks $name] pin slew
  lassign [pce_location $pin] x y
  set near {}
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [pce_location $load] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= 150.0} {
      lappend near $load
    }
  }
  puts [format "eco: clock net %s, slowest sink %s at %.3f ns, %d sinks moved behind a buffer" $name \
    [get_full_name $pin] $slew [llength $near]]
  pce_insert sg13g2_buf_16 [get_nets $name] $near $pin clock
}
puts "eco: [dict size $slow_sinks] clock nets split"

# Legalize only the new and changed cells: every cell that was placed before and keeps its master holds still
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires, so that the router takes it again
set touched [dict create]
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
set removed 0
foreach inst_name [dict keys $before] {
  if {[$block findInst $inst_name] eq "NULL"} {
    incr removed
  }
}
# Buffer removal, pin swaps and cloning are off (SKIP_*), because they rewire cells that keep their
# master and place, whose old wires would then short or dangle.
if {$removed > 0} {
  utl::error FLW 953 "the repair removed $removed cells, whose neighbours' wires are not rerouted"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new or changed cells, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing of the open nets, with the flow's arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$additional_args

# Antennas of the new wires, then fill and supplies
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$additional_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches from every wire
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the flow's own extraction after the change, for the log only; sign-off extracts afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
pce_eco_report "after repair, flow extraction"
