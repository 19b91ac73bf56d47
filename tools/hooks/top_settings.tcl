# laypnr: the strip has room, so setup repair may spend area on a missed clock
# (1% of period worth 20% of area instead of 1.2%), and it closes the ends within
# reach instead of stopping at the worst one
set_opt_config -area_per_period 20 -close_reachable 1
