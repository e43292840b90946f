# Clock tree

set input_db 3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# nearest 10 ps before the leaf's is kept. On the leaf itself, the macro's 25 fF pin and the wire to it made that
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

  # Try each way and keep the nearest to 10 ps before the leaf's arrival
  # The balancing below can delay an early macro, but not speed up a late one.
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
    set gap [expr {abs($arrival - $target + 10.0)}]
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

# Balance the core clock into a band under the cap
# The neighbours time flop to flop against a tree balanced to 380 ps at SS, and the builder's tree
# comes about 90 ps earlier, so the tree is delayed from the root down. Each pass walks the tree and
# puts chains of small SLVT buffers ahead of the highest buffer or gate whose whole subtree lies
# below its floor, as far as the latest sink in that subtree allows under the ceiling. The port
# registers get a higher floor than the rest, so that they sit near the neighbours' arrival. Times are
# read at the slow corner without derates on wires estimated from placement, which come out about
# 8 ps later than the routed ones on average; the ECO stage corrects the port registers on the routed
# wires, and the ceiling leaves room for the rest.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set band_ceiling 370.0
set band_floor 352.0
set port_floor 368.0
# A pad adds 15 to 19 ps, and up to 30 where a small one drives a large buffer or gate: ahead of those
# the pad is an x4. The plan counts 16 ps a pad against the floor and 24 against the ceiling, and later
# passes fill in what is left.
set pad_step 16.0
set pad_room 24.0
set pad_cell BUFx2_ASAP7_75t_SL

# Find the registers on paths from and to the neighbours' ports
set port_registers [port_registers]
puts "Port registers: [dict size $port_registers]"

# Return the clock tree below a net: its buffers and gates, and its sinks
proc tree_children {net} {
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    } else {
      lappend sinks $iterm
    }
  }
  return [list $drivers $sinks]
}

# Return the output net of a tree buffer or gate
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Read each sink's arrival and floor, and sum them up each subtree
# Every node is a buffer or gate, keyed by name, with {earliest margin, latest arrival, children}.
proc measure_subtree {inst} {
  global nodes port_registers band_floor port_floor band_ceiling pad_room low_sinks low_port_sinks
  set children {}
  set need -1e9
  set latest -1e9
  set net [tree_output $inst]
  if {$net ne "NULL"} {
    lassign [tree_children $net] drivers sinks
    foreach sink $sinks {
      set sink_inst [$sink getInst]
      set name [$sink_inst getName]
      set arrival [get_property [get_pins $name/[[$sink getMTerm] getName]] arrival_max_rise]
      set port [dict exists $port_registers [string map {\\ ""} $name]]
      set floor [expr {$port ? $port_floor : $band_floor}]
      set need [expr {max($need, $floor - $arrival)}]
      if {$port && $floor - $arrival > 6.0 && $band_ceiling - $arrival >= 18.0} {
        dict lappend low_port_sinks [$net getName] $sink
      } elseif {!$port && $floor - $arrival > 6.0 && $band_ceiling - $arrival >= 28.0} {
        dict lappend low_sinks [$net getName] $sink
      }
      set latest [expr {max($latest, $arrival)}]
    }
    foreach driver $drivers {
      lappend children [$driver getName]
      lassign [measure_subtree $driver] child_need child_latest
      set need [expr {max($need, $child_need)}]
      set latest [expr {max($latest, $child_latest)}]
    }
  }
  dict set nodes [$inst getName] [list $need $latest $children]
  return [list $need $latest]
}

# Plan the delay ahead of each node, from the root down
proc plan_pads {name above} {
  global nodes pads band_ceiling pad_step pad_room
  lassign [dict get $nodes $name] need latest children
  set count [expr {int(min(ceil(($need - $above) / $pad_step), floor(($band_ceiling - $latest - $above) / $pad_room)))}]
  if {$count > 0} {
    dict set pads $name $count
    set above [expr {$above + $count * $pad_room}]
  }
  foreach child $children {
    plan_pads $child $above
  }
}

# Put a chain of buffers ahead of a node's clock input
proc pad_node {name count} {
  global pad_cell
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set cell [expr {[regexp {^(BUFx2_|BUFx4_)} $master] ? $pad_cell : "BUFx4_ASAP7_75t_SL"}]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set i 0} {$i < $count} {incr i} {
    set input [[$inst findITerm $pin] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins $name/$pin] -buffer_cell $cell \
      -location $location -buffer_name clk_pad -net_name clk_pad_net
  }
}

# Put a buffer ahead of a group of up to four sinks on one net, amid them
proc pad_sinks {net_name sinks} {
  set xs {}
  set ys {}
  set pins {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_SL \
    -location $location -buffer_name clk_pad -net_name clk_pad_net
}

# Delay whole subtrees first, then the sinks that are left below their floor
set root_net [[$block findBTerm core_clk] getNet]
set added 0
set stage subtrees
for {set pass 1} {$pass <= 16} {incr pass} {
  estimate_parasitics -placement
  set nodes {}
  set pads {}
  set low_sinks {}
  set low_port_sinks {}
  lassign [tree_children $root_net] roots root_sinks
  foreach root $roots {
    measure_subtree $root
  }
  set count 0
  if {$stage eq "subtrees"} {
    foreach root $roots {
      plan_pads [$root getName] 0.0
    }
    dict for {name chain} $pads {
      pad_node $name $chain
      incr count $chain
    }
    puts "Balance pass $pass: [dict size $pads] subtrees delayed by $count buffers"
    if {$count == 0} {
      set stage sinks
    }
  }
  if {$stage eq "sinks"} {
    dict for {net_name sinks} $low_sinks {
      for {set first 0} {$first < [llength $sinks]} {incr first 4} {
        pad_sinks $net_name [lrange $sinks $first [expr {$first + 3}]]
        incr count
      }
    }
    dict for {net_name sinks} $low_port_sinks {
      foreach sink $sinks {
        pad_sinks $net_name [list $sink]
        incr count
      }
    }
    puts "Balance pass $pass: [dict size $low_sinks] nets of sinks and [dict size $low_port_sinks] of port registers delayed by $count buffers"
    if {$count == 0} {
      break
    }
  }
  incr added $count
  detailed_placement
}
puts "Added $added balancing buffers to the core clock"
estimate_parasitics -placement
report_insertion core_clk $macro_pins
set port_arrivals {}
foreach name [dict keys $port_registers] {
  lappend port_arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
}
puts [format "Port registers: arrival %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$port_arrivals] \
  [tcl::mathfunc::max {*}$port_arrivals] [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]]

# Source the constraints again for the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup and hold
# The hold margin covers the fast corner's spread between the estimate and extraction.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# Source the constraints again
read_constraints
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
