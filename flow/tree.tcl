# Clock tree of release 1.2

# Release 1.2 starts from release 1.1's routed layout, release 1.3 from its own placement
set input_db 8_eco.odb
if {[info exists ::env(TREE_IN)]} {
  set input_db $::env(TREE_IN)
}
source flow/setup.tcl
source flow/clock_macros.tcl
set block [ord::get_db_block]

# Start from release 1.1's routed layout without its wires, fill, clock tree and hold buffers
# The logic, placement and pins of release 1.1 stay as they are. The tree's buffers are taken out
# from the clock port and each clock gate down, their loads moving to the net above them.
remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set clock_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm reg_clk] getNet]]
set tree_buffers 0
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  set again 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr tree_buffers
      set again 1
    } elseif {[string match ICG* $master]} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }
  if {$again} {
    lappend clock_nets $net
  }
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}
puts "Took out $tree_buffers clock tree buffers and [llength $hold_buffers] hold buffers of release 1.1"

# Settings, in ps, of the estimate at SS
# The routed wires read the leaves some ps earlier than this estimate; the ECO stage reads them again
# and corrects the chain, so these aim near the middle of the port registers' window.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set tree_skew [setting TREE_MAX_SKEW 30]
set port_mean_aim [setting TREE_PORT_MEAN 370.0]
set ceiling [setting TREE_CEILING 378.0]
set port_floor [setting TREE_PORT_FLOOR 352.0]
set chain_cell [setting TREE_CHAIN_CELL BUFx4_ASAP7_75t_SL]
set macro_offset [setting TREE_MACRO_OFFSET 3.0]
set hold_margin [setting TREE_HOLD_MARGIN ""]

set macro_clocks [take_macro_clocks]

# Build the register tree with its skew bounded
# Without a bound the builder spends skew on the data paths, which spreads the sinks over more than
# the port registers' window.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
if {$tree_skew ne ""} {
  lappend cts_args -max_skew $tree_skew
}
set tree_cells [setting TREE_CELLS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_cells {*}$cts_args
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
report_insertion core_clk {}

# Hang the SRAM clock pins on the tree, no later than its latest register
# A pin hung on a net high in the tree loads every branch below it, so the registers' arrivals are
# read again after this, before the tree is delayed.
set latest_register -1e9
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
}
hang_macros $macro_clocks [expr {$latest_register + $macro_offset}]
set macro_pins [macro_pin_list $macro_clocks]
detailed_placement
estimate_parasitics -placement
report_insertion core_clk $macro_pins

# Read the core clock's arrivals: every register and SRAM clock pin, and the port registers'
set port_registers [port_registers]
puts "Port registers: [dict size $port_registers]"
proc arrivals {} {
  global port_registers macro_pins
  set all {}
  foreach pin [concat [all_registers -clock core_clk -clock_pins] $macro_pins] {
    lappend all [get_property $pin arrival_max_rise]
  }
  set ports {}
  foreach name [dict keys $port_registers] {
    lappend ports [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [tcl::mathfunc::min {*}$ports] $mean [tcl::mathfunc::max {*}$ports]]
}

# Put the delay at the root
# Each buffer goes between the clock port and the chain, beside the tree's root buffer. A buffer is
# added while it brings the port registers' mean nearer its aim and keeps the latest register under
# the ceiling, by the step that the last buffer gave (20 ps for the first).
set root_net [[$block findBTerm core_clk] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lassign [$root_buffer getLocation] root_x root_y
set location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
set chain {}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
set step 20.0
while {[llength $chain] < 16} {
  if {$port_mean + $step / 2.0 > $port_mean_aim || $latest + $step > $ceiling} {
    break
  }
  set before $port_mean
  set buffer [insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $chain_cell \
    -location $location -buffer_name clk_delay -net_name clk_delay_net]
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  lappend chain $name
  estimate_parasitics -placement
  lassign [arrivals] earliest latest port_earliest port_mean port_latest
  set step [expr {$port_mean - $before}]
}

# Trim the chain: each of its buffers in turn takes the size and threshold that bring the port
# registers' mean nearest its aim from below, with the latest register under the ceiling
set trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
foreach name $chain {
  set buffer [get_cells $name]
  set best [list [get_property $buffer ref_name] $port_mean]
  foreach cell $trim_cells {
    replace_cell $buffer [get_lib_cells */$cell]
    estimate_parasitics -placement
    lassign [arrivals] earliest latest port_earliest port_mean port_latest
    if {$latest <= $ceiling && $port_mean <= $port_mean_aim + 1.0
        && abs($port_mean - $port_mean_aim) < abs([lindex $best 1] - $port_mean_aim)} {
      set best [list $cell $port_mean]
    }
  }
  replace_cell $buffer [get_lib_cells */[lindex $best 0]]
}
estimate_parasitics -placement
lassign [arrivals] earliest latest port_earliest port_mean port_latest
set cells {}
foreach name $chain {
  lappend cells [get_property [get_cells $name] ref_name]
}
puts [format "Root chain: %s; registers %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  [join $cells {, }] $earliest $latest $port_earliest $port_latest $port_mean]

# Delay the port registers that the tree leaves early
# Up to four port registers of a leaf net share a BUFx2 amid them, where every one of them stays
# under the ceiling; the buffer adds 15 to 20 ps.
set pad_room 22.0
set groups {}
foreach name [dict keys $port_registers] {
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $port_floor || $arrival + $pad_room > $ceiling} {
    continue
  }
  set inst [$block findInst [string map {\\ ""} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set padded 0
set pads 0
dict for {net_name insts} $groups {
  for {set first 0} {$first < [llength $insts]} {incr first 4} {
    set group [lrange $insts $first [expr {$first + 3}]]
    set xs {}
    set ys {}
    set pins {}
    foreach inst $group {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [$inst getName]/CLK]
    }
    set where [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_SL \
      -location $where -buffer_name clk_pad -net_name clk_pad_net
    incr pads
    incr padded [llength $group]
  }
}
puts "Port registers under $port_floor ps: $padded, on $pads buffers of their own"
detailed_placement
estimate_parasitics -placement
report_insertion core_clk $macro_pins
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "Port registers: arrival %.1f to %.1f ps, mean %.1f ps" $port_earliest $port_latest $port_mean]

# Count the ends under a hold slack at the fast corner, and what they lack in all
proc report_hold_need {stage below} {
  set count 0
  set need 0.0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $below -group_path_count 1000000 \
      -endpoint_path_count 1] {
    incr count
    set need [expr {$need + $below - [get_property $path slack]}]
  }
  puts [format "%s: %d ends under %.1f ps of hold at fast, %.1f ps short in all" $stage $count $below $need]
}

# Keep the tree through the repairs
# The repair may otherwise spend the builder's skew bound on the data paths by changing the tree.
clock_tree_synthesis -keep_tree

# Source the constraints again for the built tree, and repair
# Hold is repaired here only if a margin is given; otherwise on the global routes, whose wires come
# nearer the routed ones than this estimate does.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree-before-repair
report_hold_need tree-before-repair 10.5
repair_design -slew_margin 20 -cap_margin 20
set setup_args -skip_pin_swap
if {[info exists ::env(TREE_SETUP_ARGS)]} {
  set setup_args $::env(TREE_SETUP_ARGS)
}
repair_timing -setup -setup_margin 10 {*}$setup_args
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_MISSED_ONLY_ARGS)
}
read_constraints
set_propagated_clock [all_clocks]
check_placement

# Report and save
estimate_parasitics -placement
report_stage tree
report_hold_need tree 10.5
write_db $flow_dir/4_tree.odb
write_def $flow_dir/4_tree.def

# Report the tree after repair, without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_insertion core_clk $macro_pins
report_insertion reg_clk {}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "Port registers: arrival %.1f to %.1f ps, mean %.1f ps" $port_earliest $port_latest $port_mean]
exit
