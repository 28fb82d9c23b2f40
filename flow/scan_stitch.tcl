# Scan stitching of pce

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]
set core_chains $::env(PCE_SCAN_CORE_CHAINS)
set band_height 60.0
set dbu [$block getDbUnitsPerMicron]

# Read the synchronizer instances listed at synthesis
set sync_paths {}
set listing [open [file join $::env(WORK_HOME) synchronizers.txt]]
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sync_paths "[string trim $line]."
  }
}
close $listing
if {![llength $sync_paths]} {
  utl::error FLW 934 "no synchronizer instances listed"
}
puts "scan: [llength $sync_paths] synchronizer instances"

proc is_synchronizer {name paths} {
  set flat "[string map {\\ {} / .} $name]"
  foreach path $paths {
    if {[string first $path $flat] == 0} {
      return 1
    }
  }
  return 0
}

# Order flops along horizontal bands, alternating direction, so each chain stays local
proc serpentine {insts band_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Collect the scan flops of each clock domain
set domain(clk_core) {}
set domain(clk_csr) {}
set seen {}
foreach clock {clk_core clk_csr} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 931 "[$inst getName] is clocked by both clocks"
    }
    dict set seen [$inst getName] $clock
    lappend domain($clock) $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    utl::error FLW 932 "[$inst getName] has no clock"
  }
}
puts "scan: [llength $domain(clk_core)] flops on clk_core, [llength $domain(clk_csr)] on clk_csr"

# Cut the core flops into balanced chains, the register flops into one
set chains {}
set ordered [serpentine $domain(clk_core) $band_height $dbu]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine $domain(clk_csr) $band_height $dbu]

# Move synchronizer flops away from each chain's end, since scan_out would then time a metastable stage
proc end_clear {chain paths} {
  set moved 0
  while {[is_synchronizer [[lindex $chain end] getName] $paths]} {
    if {[incr moved] > [llength $chain]} {
      utl::error FLW 933 "a chain holds only synchronizer flops"
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# Return the net on a port, with a buffer between the port and the chain
proc port_input_net {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [$iterm isInputSignal]} {
      return [[$cell findITerm X] getNet]
    }
  }
  # Plain names: OpenSTA's SPEF reader does not match a name like scan_in[3]_buffer
  set plain [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block "${plain}_scan"]
  set buffer [odb::dbInst_create $block $master "${plain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [[$bterm getBBox] xMin] [expr {[[$bterm getBBox] yMax] + 20 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Drive a port from the chain's last flop, through the port's own buffer where it has one
proc port_output_net {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie ""
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] <= 1} {
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
    }
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
    }
  }
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
  set chain [end_clear $chain $sync_paths]
  set previous [port_input_net $block "scan_in\[$index\]" $buffer_master]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q
    }
    set previous $q
  }
  port_output_net $block "scan_out\[$index\]" $previous
  set clock [expr {$index < $core_chains ? "clk_core" : "clk_csr"}]
  puts "scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}

# Connect the supplies of the new port buffers and of the placer's own buffers
global_connect
