# Routing

set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
set ::clock_tree_built 1
set input_db [expr {$step eq "global" ? "4_cts.odb" : "5_grt.odb"}]
source flow/setup.tcl
set_propagated_clock [all_clocks]

if {$step eq "global"} {

  # Route globally on M2 to M7
  # The lower layers keep more room back for pin access and the rails' vias.
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3-M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -guide_file $flow_dir/5_grt.guide -congestion_report_file $flow_dir/5_grt_congestion.rpt -verbose

  # Repair timing on the global routes
  estimate_parasitics -global_routing
  report_stage grt-before-repair
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  # Mend hold first, because a setup repair that leaves hold worse than it found it is taken back.
  repair_timing -hold -hold_margin 10
  repair_timing -setup -setup_margin 20
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -guide_file $flow_dir/5_grt.guide

  # Check and repair antennas
  check_antennas
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas -ratio_margin 20
    check_antennas
  }

  # Report and save
  estimate_parasitics -global_routing
  report_stage grt
  write_db $flow_dir/5_grt.odb
  write_def $flow_dir/5_grt.def

} else {

  # Route in detail on M2 to M7, with pin access on M1
  read_guides $flow_dir/5_grt.guide
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/6_route_drc.rpt -verbose 1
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
  write_db $flow_dir/6_route.odb
  write_def $flow_dir/6_route.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/6_route.v
}
exit
