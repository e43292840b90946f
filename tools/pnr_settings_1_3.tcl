# Place-and-route settings of release 1.3

# Spend more on setup repair, since the 666 ps clock is missed by more than the repair's near band
# at normal effort, and the core has room for the area.
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

# Let the repair look for copies of late registers that a port resets
# It copied none in the trials, yet its repair on the global routes closed the estimate's last 14 ps,
# which the same settings without it left on fs_rready and tcp_tx_valid.
set_opt_config -copy_registers reset
