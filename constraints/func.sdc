# Wels-RTE functional mode

# Clocks
# The core period is 690 ps for the 1.45 GHz grade. The 1.5 GHz grade's file sets core_period_ps to 666
# and then reads this one.
if {![info exists core_period_ps]} {
    set core_period_ps 690
}
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Hold scan_en and test_mode low, because only the tester raises them.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Widen the derate on the SRAMs to 10%, because their Liberty is a typical view used at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets
# Budgets count from the mean clock arrival at the block's registers, not from the clock port.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# FC core, west edge
set fc_inputs [get_ports fc_* -filter "direction == input"]
set fc_outputs [get_ports fc_* -filter "direction == output"]
set_input_delay {*}$core_side -max 345 $fc_inputs
set_input_delay {*}$core_side -min 0 $fc_inputs
set_output_delay {*}$core_side -max 345 $fc_outputs
set_output_delay {*}$core_side -min 0 $fc_outputs

# TCP engine, east edge
set tcp_inputs [get_ports tcp_* -filter "direction == input"]
set tcp_outputs [get_ports tcp_* -filter "direction == output"]
set_input_delay {*}$core_side -max 280 $tcp_inputs
set_input_delay {*}$core_side -min 0 $tcp_inputs
set_output_delay {*}$core_side -max 280 $tcp_outputs
set_output_delay {*}$core_side -min 0 $tcp_outputs

# Frame store, south edge
set fs_inputs [get_ports fs_* -filter "direction == input"]
set fs_outputs [get_ports fs_* -filter "direction == output"]
set_input_delay {*}$core_side -max 310 $fs_inputs
set_input_delay {*}$core_side -min 0 $fs_inputs
set_output_delay {*}$core_side -max 310 $fs_outputs
set_output_delay {*}$core_side -min 0 $fs_outputs

# Register port, north edge
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$register_side -max 1600 $cfg_inputs
set_input_delay {*}$register_side -min 0 $cfg_inputs
set_output_delay {*}$register_side -max 1600 $cfg_outputs
set_output_delay {*}$register_side -min 0 $cfg_outputs

# Scan ports, north edge, at 40% of the core period
set_input_delay {*}$core_side -max 276 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 276 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
# Bound the scan inputs to one register clock period, because scan_en is held low in this mode, so no flop takes SI, and shift mode times them. Chain 0 starts on a reg_clk flop, where the input budget and the crossings' one-period bound would meet, and a false path would leave that crossing with no bound.
# The ports reach only the chains' first SI pins, which appear at scan insertion, so only the ports are named.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]

# Resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Bound core_rst_n to one core period, because it asserts asynchronously and a two-flop synchronizer releases it.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold on core_rst_n, since its synchronizer handles release.
set_false_path -hold -from [get_ports core_rst_n]
# Bound reg_rst_n to one register clock period, because it asserts asynchronously and a two-flop synchronizer releases it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Skip hold on reg_rst_n, since its synchronizer handles release.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# Bound core to register paths to one core period, since the two clocks are asynchronous and each crossing ends on a synchronizer or on a status register loaded after one.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Skip hold on core to register paths, as no phase relation between the clocks exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Bound register to core paths to one core period, since the clocks are asynchronous. They end on synchronizers, on held copies loaded after one, and on the SI pin behind the scan chain's lockup latch, which takes no data while scan_en is low.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Skip hold on register to core paths, as no phase relation between the clocks exists. Shift mode times the lockup latch's hold.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
