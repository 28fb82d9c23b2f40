# Cell count of pce by module

yosys -import
set cells [lindex [split $::env(PCE_LIBS)] 0]
foreach view [split $::env(PCE_LIBS)] {
  read_liberty -lib $view
}
read_slang -D SYNTHESIS --keep-hierarchy --top pce {*}$::env(PCE_RTL_FILES)
hierarchy -check -top pce

# Map each module on its own, since the flow's hierarchical synthesis stops in yosys
synth -top pce
dfflibmap -liberty $cells -dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdfbbp_1
abc -liberty $cells -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
opt_clean -purge
tee -o $::env(PCE_UNITS_REPORT) stat -liberty $cells
