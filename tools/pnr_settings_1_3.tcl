# Place-and-route settings of release 1.3

# Spend more on setup repair, since the 666 ps clock is missed by more than the repair's near band
# at normal effort, and the core has room for the area.
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
