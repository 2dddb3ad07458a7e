# Repair settings

# Let repair spend area on speed
# The core has room (66% with the spare cells), and at the default price of 1.2% of area for 1% of
# period the repairs stopped 20 ps short on layouts with spares. Close the ends within reach as well.
set_opt_config -area_per_period 10 -close_reachable 1
