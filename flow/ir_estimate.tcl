# Static IR drop estimate of pce with the flow's analysis, for comparing power grids
#
# PCE_DATABASE  placed or routed database
# PCE_PDN       power-grid script to rebuild the grid with first, or "keep"
# PCE_TAG       prefix of the voltage files written to the working folder
#
# Power is at the typical corner (1.20 V, 25 C) with an input activity of 0.1 and placement
# parasitics, so the figures are estimates for comparing grids; sign-off judges the drop at the
# workload's power on the routed layout.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $::env(PCE_DATABASE)
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$::env(PCE_PDN) ne "keep"} {
  pdngen -ripup
  pdngen -reset
  source $::env(PCE_PDN)
  pdngen
}
read_sdc [file dirname [info script]]/../constraints/pce_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
foreach {net voltage} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -voltage_file $::env(PCE_TAG).$net.volt.csv
}
