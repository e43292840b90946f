# Placement

set input_db 2_pdn.odb
source flow/setup.tcl
source flow/scan.tcl
set density 0.60

# Place roughly, then stitch chains
global_placement -skip_io -density $density
scan::stitch_chains $flow_dir/scan_chains.txt

# Buffer every switching port
# Inputs under case analysis (scan_en, test_mode) are skipped, as they never switch in either mode.
buffer_ports

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# Legalize
detailed_placement
improve_placement
check_placement

# Report timing and utilization
estimate_parasitics -placement
report_stage place

# Save the stage
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
exit
