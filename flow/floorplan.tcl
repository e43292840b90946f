# Floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: %.1f um2 of standard cells, %.1f um2 of macros" $cell_area $macro_area]

# Size the outline
# The die is 3:2 and sized for 62% utilization, its height a whole number of 2.16 um steps (8 rows,
# 45 M4 tracks), so the macros flush with the core's top edge land on the M4 grid and the width
# stays on the site grid.
set utilization 0.62
set margin 2.16
set step 2.16
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_needed)) / 3.0}]
set die_height [expr {$step * ceil($die_height / $step)}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Outline for 62%%: die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Write the outline once
set outline_file flow/outline.tcl
if {[info exists ::env(OUTLINE_FILE)]} {
  set outline_file $::env(OUTLINE_FILE)
}
if {![file exists $outline_file]} {
  set stream [open $outline_file w]
  puts $stream "# Frozen outline"
  puts $stream [format "set outline_cell_area %.1f" $cell_area]
  puts $stream [format "set outline_macro_area %.1f" $macro_area]
  puts $stream "set outline_utilization $utilization"
  puts $stream [format "set outline_die {0 0 %.3f %.3f}" $die_width $die_height]
  puts $stream [format "set outline_core {%.3f %.3f %.3f %.3f}" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  close $stream
  puts "Wrote $outline_file"
}
if {[info exists ::env(OUTLINE_ONLY)] && $::env(OUTLINE_ONLY)} {
  exit
}

# Read the frozen outline
source $outline_file
lassign $outline_core core_x0 core_y0 core_x1 core_y1
puts [format "Frozen outline: die %s, core %s, utilization now %.1f%%" $outline_die $outline_core \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
initialize_floorplan -die_area $outline_die -core_area $outline_core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
set banks {}
set group_start {}
set resend_queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {bank[^0-9]*(\d+)} [$inst getName] -> index]} {
        error "No bank index in [$inst getName]"
      }
      lappend banks [list $index $inst]
    }
    fakeram7_64x256 { lappend group_start $inst }
    fakeram_256x64 { lappend resend_queue $inst }
  }
}
if {[llength $banks] != 16 || [llength $group_start] != 1 || [llength $resend_queue] != 1} {
  error "Expected 16 index banks, one group-start table and one resend queue, found\
    [llength $banks], [llength $group_start] and [llength $resend_queue]"
}
set banks [lsort -integer -index 0 $banks]

# Snap to the site and M5 grids
proc snap {value {direction down}} {
  set steps [expr {$value / 0.432}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {0.432 * $steps}
}

# Size the frame index array
# Four column pairs, two banks high. The left column of each pair is mirrored (MY), so both pin edges
# face the channel between them, which holds the row registers and compares. Pairs stand back to back.
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel 14.04
set array_width [expr {8 * $bank_width + 4 * $channel}]

# Part the banks of a column
# The bottom M4 pin of a bank sits 24 nm from its VSS pin, so the router can reach it only from below.
# Stacked banks that touched left shorts there; 1.44 um between them routed clean.
set row_gap 1.44
set array_height [expr {2 * $bank_height + $row_gap}]

# Place the array
# It stands in the north, with 40% of the spare width to the west.
set core_width [expr {$core_x1 - $core_x0}]
set array_x0 [snap [expr {$core_x0 + 0.4 * ($core_width - $array_width)}]]
set array_y0 [expr {$core_y1 - $array_height}]
puts [format "Frame index array: %.2f x %.2f um at (%.2f, %.2f)" $array_width $array_height $array_x0 $array_y0]
set column_x $array_x0
for {set column 0} {$column < 8} {incr column} {
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  foreach row {0 1} {
    lassign [lindex $banks [expr {2 * $column + $row}]] index inst
    set y [expr {$array_y0 + $row * ($bank_height + $row_gap)}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
    puts [format "  bank %2d: pair %d, column %d, row %d at (%.3f, %.3f) %s" $index [expr {$column / 2}] \
      $column $row $column_x $y $orientation]
  }
  set gap [expr {$column % 2 ? 0 : $channel}]
  set column_x [snap [expr {$column_x + $bank_width + $gap}] up]
}
set array_x1 [expr {$column_x}]

# Place the group-start table
# It sits in the north-east corner, its pins facing west toward the lookup between it and the array.
set inst [lindex $group_start 0]
set table_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set table_x [snap [expr {$core_x1 - $table_width}]]
set table_y [expr {$core_y1 - $table_height}]
place_macro -macro_name [$inst getName] -location [list $table_x $table_y] -orientation R0 -exact
puts [format "Group-start table at (%.3f, %.3f) R0" $table_x $table_y]

# Place the resend queue
# It stands at the array's south-east corner, back to back with the last bank column and mirrored,
# so its pins face east toward the lookup that writes it and the resend builder that reads it.
set inst [lindex $resend_queue 0]
set queue_x $array_x1
place_macro -macro_name [$inst getName] -location [list $queue_x $array_y0] -orientation MY -exact
puts [format "Resend queue at (%.3f, %.3f) MY" $queue_x $array_y0]

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows and place taps
# The halo keeps cells 2.16 um clear of the macros, for access to their pins.
set halo 2.16
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# Collect ports by pattern
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Take a release's pins as given, so the top can take it in place of that release
if {[info exists ::env(FLOORPLAN_PINS)]} {
  puts "Reading $::env(FLOORPLAN_PINS)"
  source $::env(FLOORPLAN_PINS)
} else {

  # Place the pins by interface edge
  # The east pins stop short of the group-start table, whose blockage would cut M4 pins off.
  lassign $outline_die die_x0 die_y0 die_x1 die_y1
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set_io_pin_constraint -pin_names [ports_matching fc_*] -region left:*
  set_io_pin_constraint -pin_names [ports_matching tcp_*] -region [format "right:%.2f-%.2f" $core_y0 [expr {$table_y - $halo}]]
  set_io_pin_constraint -pin_names [ports_matching {fs_aw* fs_w* fs_b*}] -region [format "bottom:%.2f-%.2f" $die_x0 $middle]
  set_io_pin_constraint -pin_names [ports_matching {fs_ar* fs_r*}] -region [format "bottom:%.2f-%.2f" $middle $die_x1]
  set_io_pin_constraint -pin_names [ports_matching {cfg_* reg_clk reg_rst_n}] -region [format "top:%.2f-%.2f" $core_x0 $array_x0]
  set_io_pin_constraint -pin_names [ports_matching {scan_en test_mode core_rst_n}] -region top:*
  place_pin -pin_name core_clk -layer M5 -location [list $middle $die_y1] -force_to_die_boundary

  # Pair the scan pins
  # Each chain's scan_in and scan_out go side by side along the north edge, west to east.
  # Chains are stitched along vertical stripes, down one and up the next, so chain k starts near the
  # top of stripe 2k and ends near the top of stripe 2k+1.
  set stripe [expr {($core_x1 - $core_x0) / 32}]
  for {set chain 0} {$chain < 16} {incr chain} {
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
      -location [list [expr {$core_x0 + (2 * $chain + 0.5) * $stripe}] $die_y1]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
      -location [list [expr {$core_x0 + (2 * $chain + 1.5) * $stripe}] $die_y1]
  }
  place_pins -hor_layers M4 -ver_layers M5
}

# Swap the flops for scan flops
source flow/scan.tcl
scan::swap_flops

# Save the stage
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
exit
