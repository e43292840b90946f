# Neighbours' clock arrival

# Time the inputs from the neighbours' flops during repair, because both neighbours launch from a tree
# balanced to 380 ps at SS, later than the mean arrival that the port budgets of the mode count from.
# The launch is derated as the mode derates a late clock. Sign-off reads the mode's constraints alone.
set neighbour_launch [expr {380.0 * 1.05}]
set_input_delay -clock core_clk -max [expr {345 + $neighbour_launch}] [get_ports fc_* -filter "direction == input"]
set_input_delay -clock core_clk -max [expr {280 + $neighbour_launch}] [get_ports tcp_* -filter "direction == input"]
set_input_delay -clock core_clk -max [expr {310 + $neighbour_launch}] [get_ports fs_* -filter "direction == input"]
