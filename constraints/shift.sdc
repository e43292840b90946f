# Wels-RTE scan shift mode

# Clocks
# The tester drives both clocks at 200 MHz in phase, so paths between them are timed as synchronous.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Hold scan_en and test_mode high, because the tester keeps both raised through shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Port budgets, 40% of the shift period
# Budgets count from the mean clock arrival at the block's registers, not from the clock port.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# Scan chains
set_input_delay {*}$core_side -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Interfaces on core_clk
set core_inputs [get_ports {fc_* tcp_* fs_*} -filter "direction == input"]
set core_outputs [get_ports {fc_* tcp_* fs_*} -filter "direction == output"]
set_input_delay {*}$core_side -max 2000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 2000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Register port
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$register_side -max 2000 $cfg_inputs
set_input_delay {*}$register_side -min 0 $cfg_inputs
set_output_delay {*}$register_side -max 2000 $cfg_outputs
set_output_delay {*}$register_side -min 0 $cfg_outputs

# Resets
# Test mode takes each reset past its synchronizer, so in shift both are plain tester inputs.
set_input_delay {*}$core_side -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
set_input_delay {*}$register_side -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports reg_rst_n]
# Bound both resets to one shift period, because they still assert asynchronously in test mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Skip removal on both resets, because the tester holds them still through shift and their synchronizers are out of the chains.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings between the clocks
# Core-side synchronizer first stages and held configuration copies
set copy_ends [get_pins {
    u_cfg_regs.u_core.u_copy_send_sync.meta*/D
    u_cfg_regs.u_core.u_snap_taken_sync.meta*/D
    u_cfg_regs.u_core.cfg_fs_base*/D
    u_cfg_regs.u_core.cfg_isn*/D
    u_cfg_regs.u_core.cfg_hdr_*/D
    u_cfg_regs.u_core.cfg_merge_limit*/D
    u_cfg_regs.u_core.cfg_ts_*/D
}]
# Skip hold from reg_clk into these pins alone, because shift does not use them. The lockup latch where the scan chain changes clock keeps its hold check, as shift relies on it.
set_false_path -hold -from [get_clocks reg_clk] -to $copy_ends
