# Placement

set input_db 2_pdn.odb
source flow/setup.tcl
source flow/scan.tcl
set density 0.60

# Keep some cells inside a box, where a release asks for it
# PLACE_REGION gives the box's name and corners in um, then glob patterns of instance names; a
# leading '-' takes matching cells back out. Other cells may share the box.
if {[info exists ::env(PLACE_REGION)]} {
  lassign $::env(PLACE_REGION) name x0 y0 x1 y1
  set patterns [lrange $::env(PLACE_REGION) 5 end]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set members 0
  foreach inst [$block getInsts] {
    set inside 0
    foreach pattern $patterns {
      if {[string index $pattern 0] eq "-"} {
        if {[string match [string range $pattern 1 end] [$inst getName]]} {
          set inside 0
        }
      } elseif {[string match $pattern [$inst getName]]} {
        set inside 1
      }
    }
    if {$inside} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $name ($x0 $y0 $x1 $y1 um): $members instances"
}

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
