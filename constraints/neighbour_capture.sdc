# Neighbours' capture at FF
# Hold the outputs to the FC core, the TCP engine and the frame store against the neighbours' flops at
# the fast corner, where the integration notes take their clock at 241 ps (late derate included),
# because the mode's own minimum delay counts from the block's mean arrival, which sits earlier. It is
# added to the mode's, and read by the release 1.2 ECO stage only; sign-off reads the mode's
# constraints alone.
set neighbour_capture_fast [expr {241.0 * 1.05}]
set_output_delay -clock core_clk -min -add_delay [expr {-$neighbour_capture_fast}] \
  [get_ports {fc_* tcp_* fs_*} -filter "direction == output"]
