# Power grid of pce

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with TopMetal1 straps and a core ring as the block's supply pins.
# Metal1 rails and Metal5 stripes both run east-west, so each rail is fed only
# where a TopMetal1 strap crosses it. The flow's static analysis of the placed
# design (typical corner, 0.53 W at the default activity) read 2.82% on VDD and
# 3.76% on VSS with straps every 75.6 um and no ring, the worst at rail ends by
# the core edges and beside the SRAMs. A ring that the rails reach, and straps
# every 37.8 um for each net, read 1.02% and 1.28%. Four via columns under each
# strap keep the stacks narrow, so Metal2 to Metal4 lose as few tracks as with
# the wider straps every 75.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {3.0 3.0} -spacings {1.7 1.7} -core_offsets {1.0 1.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins run upright on Metal4 under the Metal5 stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
