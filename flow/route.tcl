# Routing

set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
# ROUTE_IN and ROUTE_OUT name the stages that a release reads and writes, ROUTE_SETUP_ARGS and
# ROUTE_HOLD_ARGS add options to the setup and hold repair on the global routes, and
# ROUTE_HOLD_MARGIN sets the hold margin.
set stage_in [expr {$step eq "global" ? "4_cts" : "5_grt"}]
set stage_out [expr {$step eq "global" ? "5_grt" : "6_route"}]
set guide 5_grt
if {[info exists ::env(ROUTE_IN)]} {
  set stage_in $::env(ROUTE_IN)
}
if {[info exists ::env(ROUTE_OUT)]} {
  set stage_out $::env(ROUTE_OUT)
}
if {[info exists ::env(ROUTE_GUIDE)]} {
  set guide $::env(ROUTE_GUIDE)
}
set hold_args {}
if {[info exists ::env(ROUTE_HOLD_ARGS)]} {
  set hold_args $::env(ROUTE_HOLD_ARGS)
}
set setup_args {}
if {[info exists ::env(ROUTE_SETUP_ARGS)]} {
  set setup_args $::env(ROUTE_SETUP_ARGS)
}
set hold_margin 10
if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
set ::clock_tree_built 1
set input_db $stage_in.odb
source flow/setup.tcl
set_propagated_clock [all_clocks]

if {$step eq "global"} {

  # Route globally on M2 to M7
  # The lower layers keep more room back for pin access and the rails' vias.
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3-M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -guide_file $flow_dir/$guide.guide -congestion_report_file $flow_dir/${guide}_congestion.rpt -verbose

  # Repair timing on the global routes
  estimate_parasitics -global_routing
  report_stage grt-before-repair
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  # Mend hold first, because a setup repair that leaves hold worse than it found it is taken back.
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args
  repair_timing -setup -setup_margin 20 {*}$setup_args
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args
  detailed_placement
  global_route -end_incremental -guide_file $flow_dir/$guide.guide

  # Check and repair antennas
  check_antennas
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas -ratio_margin 20
    check_antennas
  }

  # Report and save
  estimate_parasitics -global_routing
  report_stage grt
  write_db $flow_dir/$stage_out.odb
  write_def $flow_dir/$stage_out.def

} else {

  # Route in detail on M2 to M7, with pin access on M1
  read_guides $flow_dir/$guide.guide
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/${stage_out}_drc.rpt -verbose 1
  check_antennas

  # Fill the rows
  filler_placement FILLER*
  global_connect
  check_placement

  # Report timing on extracted wires
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_stage route
  report_wire_length -summary

  # Save the routed design and its netlist
  write_db $flow_dir/$stage_out.odb
  write_def $flow_dir/$stage_out.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/$stage_out.v
}
exit
