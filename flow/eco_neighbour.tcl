# Engineering change on release 1.0: the inputs from the neighbours' launch
#
# Starts from release 1.0's routed database and repairs the fc_, tcp_ and fs_ inputs as timed from
# the neighbours' flops, clocked at 380 ps at SS with the mode's late derate, so that the port
# budgets of the specification hold from that launch. Near-missing capture registers are clocked
# later within the port registers' window, and the repair sizes, buffers and clones cells on the
# routed wires in two rounds. The logic is kept, no cone is rebuilt, only new and resized cells are
# legalized, and the ports, pins and outline stay as they are.

set ::clock_tree_built 1
set input_db 7_eco.odb
source flow/setup.tcl
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco-neighbour-before

source flow/eco_procs.tcl

set before [cell_places]

# Clock the near-missing capture registers later, within the port registers' window
# A register that captures an input from the neighbours' launch with little slack gets a buffer of
# its own ahead of its clock pin, about 22 ps at SS (28 behind a clock gate), where its arrival stays
# under 375 ps and the paths that it launches keep the buffer's delay and 10 ps in hand. Arrivals are
# read at the slow corner without derates, as the ECO of release 1.0 read them.
remove_fillers
global_route -start_incremental
set pad_below 10.0
set port_cap 375.0
set pad_delay 22.0
set gated_pad_delay 28.0
set launch_margin 10.0
clock_captures_later $pad_below $port_cap $pad_delay $gated_pad_delay $launch_margin

# Repair from the neighbours' launch, and route the changes
# Sizing, buffering and cloning only: with pins kept in place no cone of logic is rebuilt.
set setup_margin 15
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 8
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
proc repair_round {name hold_margin} {
  global setup_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  report_stage $name
}
repair_round eco-neighbour-repair 8
route_changes $before 8_eco_route1_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco-neighbour-route1

# Slow the pads of the capture registers that still miss, within the window
# Where a register under 5 ps of slack from the neighbours' launch hangs alone on a pad buffer of
# the fastest threshold, the pad takes a slower threshold, the slowest that keeps the register's
# arrival under 375 ps. Arrivals are read on the routed wires, at SS without derates.
set before [cell_places]
remove_fillers
global_route -start_incremental
set slow_below 5.0
set slower {BUFx2_ASAP7_75t_SL {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}}
set residual [capture_registers $slow_below]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set slowed 0
foreach name [dict keys $residual] {
  set inst [layout_inst $name]
  set net [[$inst findITerm CLK] getNet]
  set pad [net_driver $net]
  set master [[$pad getMaster] getName]
  if {[llength [$net getITerms]] != 2 || ![dict exists $slower $master]} {
    continue
  }
  set kept $master
  foreach choice [dict get $slower $master] {
    replace_cell [get_cells [$pad getName]] [get_lib_cells */$choice]
    if {[get_property [get_pins $name/CLK] arrival_max_rise] <= $port_cap} {
      set kept $choice
      break
    }
  }
  if {$kept ne [[$pad getMaster] getName]} {
    replace_cell [get_cells [$pad getName]] [get_lib_cells */$kept]
  }
  if {$kept ne $master} {
    incr slowed
  }
}
read_constraints
puts "ECO: [dict size $residual] capture registers under $slow_below ps of slack, $slowed pads slowed"
repair_round eco-neighbour-repair2 $hold_margin

# Pad the input paths that meet hold narrowly
# The port budgets count from the register nearest the mean arrival, which the later capture
# registers above move, and sign-off read the frame store's read-data paths at FF 4.5 ps closer to
# hold than the flow's extraction does (9.9 ps against 14.5 ps on fs_rdata[48]). So input paths that
# the flow reads at FF under the mode's constraints, read again here, with less than 16 ps of hold get
# a BUFx2_ASAP7_75t_R ahead of the register, where their setup slack spares it.
read_constraints
pad_input_hold 16.0 40.0 hold_input
report_stage eco-neighbour-hold
route_changes $before 8_eco_drc.rpt
check_antennas
filler_placement FILLER*
global_connect
check_placement

# Report timing on extracted wires, from the neighbours' arrival and then as the mode's constraints alone
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco-neighbour
read_sdc $::env(SDC_FILE)
report_stage eco-neighbour-mode

# Save the changed design and its netlist
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/8_eco.v
exit
