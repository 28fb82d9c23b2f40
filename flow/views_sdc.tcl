# Constraints of one mode on the routed database

# Load all three corners, so the reference registers of the port budgets suit each of them
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners libs [list $::env(PCE_SLOW_LIBS) $::env(PCE_TYP_LIBS) $::env(PCE_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PCE_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(PCE_SPEF_DIR)/$corner.spef
}

# Read the mode as sign-off does, with the tree built and the test controls held
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PCE_MODE)
source $::env(PCE_SDC)

# Report the mean register clock arrival that the port budgets count from, port driver included
foreach clock {clk_core clk_csr} {
  foreach corner $corners {
    puts [format "views: %s mean register clock arrival %.3f ns at %s with the port driver" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}

write_sdc -no_timestamp $::env(PCE_SDC_VIEW)
puts "views: wrote [file tail $::env(PCE_SDC_VIEW)]"
