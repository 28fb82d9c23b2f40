# Density run of the trimmed revision's filled GDS: the kit's density rules, with --only drc alone
# (make density-trim). The sign-off configuration itself keeps them off: the kit's density rules judge
# a whole chip, and one of their layers, TopMetal2, is the chip's. scripts/density_check.py then
# requires every rule of the block's own layers to pass and lists the TopMetal2 rules as the chip's.
include = ["signoff/pce_trim.toml"]

[decks]
density = true
