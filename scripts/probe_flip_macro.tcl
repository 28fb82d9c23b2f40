# Flipped state SRAM for the floorplan probe

read_db $::env(PCE_DATABASE)

# Find a south state SRAM, which stands in MX
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  error "no state SRAM in MX"
}

# Turn it to R0 on the same footprint
# A FIRM instance refuses a new orientation, so the status is lowered for the change and then restored.
set box [$flipped getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$flipped getPlacementStatus]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation $x $y
$flipped setPlacementStatus $status
puts "probe: [$flipped getName] turned from MX to [$flipped getOrient], status $status"

write_db $::env(PCE_PROBE_DATABASE)
