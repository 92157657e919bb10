# Setup repair after the clock tree stopped 44 ps short with 59% of the cell area still
# free (RSZ-9933), because it priced area at its default against period. A higher price
# and closing the reachable ends let it spend that room.
set_opt_config -area_per_period 20 -close_reachable 1
