# Repair settings

# Let repair spend area on speed, keeping each cell's threshold
# The core has room (66% with the spare cells). At the default price of 1.2% of area for 1% of period
# the repairs stopped 20 ps short on layouts with spares, and with threshold swaps free at the higher
# price the SLVT share rose to 39%, over the specification's 28%. Close the ends within reach as well.
set_opt_config -area_per_period 10 -close_reachable 1 -keep_sizing_vt 1
