# Clock tree

set input_db 3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Follow a clock net up through buffers to the net that fed the tree
proc tree_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Report the insertion delay at every register and macro clock pin of a clock
proc report_insertion {clock macro_pins} {
  set arrivals {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lsearch -all -inline -index 0 -subindices $arrivals *]] / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "%s: %d clock pins, insertion %.1f to %.1f ps (latest %s), mean %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] $earliest $latest $latest_pin $mean [expr {$latest - $earliest}]]
  return [list $mean $latest]
}

# Take the macros' clock pins off their nets
# The builder would otherwise put the macros on a tree of their own, clocked well before the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set clock_pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "Took [llength $macro_clocks] macro clock pins off their nets"

# Build the trees over the whole clock nets
# CTS_ARGS can add options of the tree builder, such as a bound on skew.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {*}$cts_args

# Build a chain of clock buffers from a net to a macro's clock pin, the last one beside the pin
proc hang_macro {inst source_net stages} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set pin_x [expr {[$box xMin] - $offset}]
  } else {
    set pin_x [expr {[$box xMax] + $offset}]
  }
  set pin_y [expr {min($pin_y, [[$block getCoreArea] yMax] - $offset)}]
  set source_driver [net_driver $source_net]
  set net $source_net
  set buffers {}
  foreach master $stages {
    set name clkbuf_macro_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clknet_macro_[llength [$block getNets]]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {[llength $buffers] == [llength $stages] - 1 || $source_driver eq "NULL"} {
      $buffer setLocation $pin_x $pin_y
    } else {
      $buffer setLocation {*}[$source_driver getLocation]
    }
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  $clock_pin connect $net
  return $buffers
}

# Take a chain of clock buffers out again
proc unhang_macro {inst buffers} {
  [$inst findITerm clk] disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Hang each macro's clock pin on the register tree
# The pin branches off the tree where the leaf does that clocks the flops launching the macro's inputs,
# or one level higher, through buffers of its own; of the ways below, the one whose arrival comes
# nearest the leaf's is kept. On the leaf itself, the macro's 25 fF pin and the wire to it made that
# leaf 30 ps late. Where no such leaf comes from the macro's own clock net without a gate between,
# the leaf of the nearest register on that net is taken.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $macro_clocks {
  lassign $entry inst source

  # Count the leaves of the flops that drive the macro's inputs
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set leaf [[$driver findITerm CLK] getNet]
        if {[tree_source $leaf] eq $source} {
          dict incr leaves $leaf
        }
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set best ""
  dict for {leaf count} $leaves {
    if {$best eq "" || $count > [dict get $leaves $best]} {
      set best $leaf
    }
  }

  # Fall back on the nearest register's leaf
  set clock_pin [$inst findITerm clk]
  lassign [$inst getLocation] macro_x macro_y
  if {$best eq ""} {
    set nearest ""
    foreach register [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
        continue
      }
      set leaf [[$register findITerm CLK] getNet]
      if {$leaf eq "NULL" || [tree_source $leaf] ne $source} {
        continue
      }
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "No register leaf for [$inst getName] on [$source getName]"
  }
  set leaf_driver [net_driver $best]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $clock_pin connect $best
    puts "  [$inst getName]: clk on [$best getName]"
    continue
  }

  # Try each way and keep the nearest to the leaf's arrival
  set target ""
  foreach iterm [$best getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set target [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      break
    }
  }
  if {$target eq ""} {
    set target [get_property [get_pins [$leaf_driver getName]/Y] arrival_max_rise]
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set ways [list [list $parent BUFx12_ASAP7_75t_SL] [list $parent BUFx24_ASAP7_75t_SL]]
  set parent_driver [net_driver $parent]
  if {$parent_driver ne "NULL" && [string match BUF* [[$parent_driver getMaster] getName]]} {
    set grandparent [[$parent_driver findITerm A] getNet]
    lappend ways [list $grandparent BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]
    lappend ways [list $grandparent BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]
  }
  set chosen ""
  foreach way $ways {
    set buffers [hang_macro $inst [lindex $way 0] [lrange $way 1 end]]
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set gap [expr {abs($arrival - $target)}]
    unhang_macro $inst $buffers
    if {$chosen eq "" || $gap < [lindex $chosen 0]} {
      set chosen [list $gap $way $arrival]
    }
  }
  lassign $chosen gap way arrival
  hang_macro $inst [lindex $way 0] [lrange $way 1 end]
  puts [format "  %s: clk from %s through %s, %.1f ps against %.1f ps at its leaf" [$inst getName] \
    [[lindex $way 0] getName] [join [lrange $way 1 end] {, }] $arrival $target]
}
set macro_pins {}
foreach entry $macro_clocks {
  lappend macro_pins [get_pins [[lindex $entry 0] getName]/clk]
}

# Source the constraints again for the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold
# The hold margin covers the fast corner's spread between the estimate and extraction.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# Bring the core clock's mean insertion into 350 to 370 ps
# The neighbours time flop to flop against a tree balanced to that arrival. SLVT buffers go in at the
# root below core_clk's pin, about 15 ps each, while the latest pin stays under its target, and then chain
# buffers are turned to RVT or LVT, 5 to 12 ps slower each, until the mean reaches 357 ps. This comes
# after the repair, which moves the tree a little, and shifts every register and macro alike. The
# tree is read at the slow corner without derates, and the constraints are sourced again after it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
lassign [report_insertion core_clk $macro_pins] mean latest
report_insertion reg_clk {}
set root_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_location [list [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}] \
  [expr {[$root_box yMin] / double($dbu) - 4.0}]]
# The latest pin is held to 372 ps on estimated wires, because extraction of the routed tree adds
# about 4 ps.
set latest_target 372.0
set step 15.0
set delay_buffers {}
while {$latest + $step <= $latest_target && $mean + $step <= 370.0 && [llength $delay_buffers] < 24} {
  lappend delay_buffers [insert_buffer -net core_clk -buffer_cell BUFx2_ASAP7_75t_SL \
    -location $root_location -buffer_name core_clk_delay -net_name core_clk_delay]
  detailed_placement
  estimate_parasitics -placement
  set before $mean
  lassign [report_insertion core_clk $macro_pins] mean latest
  set step [expr {$mean - $before}]
}
foreach buffer $delay_buffers {
  if {$mean >= 357.0} {
    break
  }
  foreach master {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
    replace_cell $buffer $master
    detailed_placement
    estimate_parasitics -placement
    lassign [report_insertion core_clk $macro_pins] mean latest
    if {$latest <= $latest_target} {
      break
    }
  }
}
puts "Added [llength $delay_buffers] delay buffers at the core clock's root"
if {$mean < 350.0 || $latest > 380.0} {
  puts "Warning: core_clk insertion misses its targets, a mean of 350 to 370 ps and 380 ps at most"
}

# Source the constraints again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

# Report the tree after repair, without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_insertion core_clk $macro_pins
report_insertion reg_clk {}
exit
