# Clock tree

set input_db 3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_macros.tcl

set macro_clocks [take_macro_clocks]

# Build the trees over the whole clock nets
# CTS_ARGS can add options of the tree builder, such as a bound on skew.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {*}$cts_args

hang_macros $macro_clocks
set macro_pins [macro_pin_list $macro_clocks]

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
