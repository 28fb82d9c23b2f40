# Placement pictures of pce

read_db $::env(PCE_DATABASE)
set prefix $::env(PCE_IMAGE_PREFIX)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 480.0}]

# Draw cells and macros without the supply grid
save_image -resolution $resolution -display_option [list "Nets/*" false] $prefix.png

# Show the placement density over the same view
save_image -resolution $resolution -display_option [list "Heat Maps/Placement Density" true] $prefix-density.png
