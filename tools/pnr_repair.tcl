# The block has room to spare after placement (about half the core is free), and
# the repair's own estimate puts 1% of the period at some 2% of area, so let it
# spend area on speed.
set_opt_config -area_per_period 20
