# Hold ECO of release 1.2, on sign-off's parasitics
# The routed tree's ECO stage repairs hold on the flow's own extraction, which reads the tree's long
# wires (its first levels and the SRAM branches) faster than sign-off's extraction does: the same layout
# read up to 3.4 ps less hold at FF in sign-off than in the flow. This stage reads sign-off's parasitics
# of that layout, corner by corner, so that the timer gives sign-off's slack, and changes only what
# misses there: a port register under the window's floor gets a clock buffer of its own, paths under the
# neighbour margin get setup repair, and each end under the hold margin at FF gets a hold buffer, where
# setup keeps its margin. The new cells are then legalized and routed, as in the stage before.

set ::clock_tree_built 1
set input_db 7_tree_eco.odb
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]

set hold_margin [setting HOLD_ECO_MARGIN 12.0]
set setup_margin [setting HOLD_ECO_SETUP_MARGIN 13.5]
set port_floor [setting HOLD_ECO_PORT_FLOOR 353.0]
set port_aim [setting HOLD_ECO_PORT_AIM 356.0]
set port_high [setting HOLD_ECO_PORT_HIGH 374.0]

# Read sign-off's parasitics
# ECO_SPEF_DIR holds SS.spef and FF.spef from sign-off's parasitics of the stage before.
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$tag.spef
}
read_sdc constraints/neighbour_capture.sdc
report_stage hold-eco-before
set before [cell_places]
remove_fillers
global_route -start_incremental

# Give a port register under the window's floor a clock buffer of its own
# Arrivals are read at SS without derates. Of a few buffer sizes, the first that brings the register to
# port_aim ps or later, and no later than port_high, is kept; where none does, it is left as it is.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set padded 0
foreach name [dict keys [port_registers]] {
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $port_floor} {
    continue
  }
  set kept ""
  foreach cell $pad_cells {
    set buffer [pad_clock_pin $name $cell]
    set padded_arrival [get_property $pin arrival_max_rise]
    if {$padded_arrival >= $port_aim && $padded_arrival <= $port_high} {
      set kept $cell
      break
    }
    unpad_clock_pin $name $buffer
  }
  if {$kept eq ""} {
    puts [format "ECO: port register %s at %.1f ps: no buffer lands it between %.1f and %.1f ps; left" \
      $name $arrival $port_aim $port_high]
  } else {
    incr padded
    puts [format "ECO: port register %s from %.1f to %.1f ps on %s" $name $arrival $padded_arrival $kept]
  }
}
puts "ECO: $padded port registers under $port_floor ps on a clock buffer of their own"
read_constraints
read_sdc constraints/neighbour_capture.sdc

# Repair setup where sign-off's parasitics read it under the neighbour margin
# The inputs from the neighbours' launch are the only ends near it: sign-off's parasitics read two tcp_
# input paths at 4.0 and 4.3 ps, which the flow's read at 5.9 ps. Sizing and buffering only, the logic
# kept.
set neighbour_margin [setting HOLD_ECO_NEIGHBOUR_MARGIN 7.0]
repair_timing -setup -setup_margin $neighbour_margin -skip_pin_swap
report_stage hold-eco-setup

# Pad the ends that miss the hold margin at FF
# Only ends under the margin are padded, and only to it; a buffer that would take an end's setup under
# setup_margin is not placed. HOLD_ECO_ARGS holds the repair's options for that, by tool.
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap {*}[setting HOLD_ECO_ARGS ""]
puts "ECO: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers added for a hold margin of $hold_margin ps at FF"
report_stage hold-eco-repair

# Route the changes, fill and connect
route_changes $before 8_hold_eco_drc.rpt
check_antennas
filler_placement FILLER*
global_connect
check_placement

# Report timing on the flow's extraction of the routed changes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage hold-eco
read_sdc $::env(SDC_FILE)
report_stage hold-eco-mode

# Save the changed design and its netlist
write_db $flow_dir/8_hold_eco.odb
write_def $flow_dir/8_hold_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/8_hold_eco.v
exit
