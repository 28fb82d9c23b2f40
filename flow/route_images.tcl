# Layout pictures of the routed pce

read_db $::env(PCE_DATABASE)
set prefix $::env(PCE_IMAGE_PREFIX)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 640.0}]

# Cells, macros, signal wires and the supply grid
save_image -resolution $resolution $prefix.png

# Cells and macros with the supply grid and no signal wires
save_image -resolution $resolution -display_option [list "Nets/Signal" false] $prefix-cells.png

# Floorplan: the SRAMs and the placement density of the cells, without nets, supply straps or fill, so
# that the SRAMs, the table cluster and the logic regions can be told apart (single cells are too small
# to draw at this scale)
save_image -resolution $resolution -display_option [list "Nets/*" false] \
  -display_option [list "Shape Types/Fills" false] \
  -display_option [list "Heat Maps/Placement Density" true] $prefix-floorplan.png
