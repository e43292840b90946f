# Engineering change of release 1.2

set ::clock_tree_built 1
set input_db 6_tree_route.odb
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]

# The window, in ps at SS without derates on the routed wires
# The release aims 3 ps inside the specification's window at both ends; sign-off's extraction read a
# port register from 1.7 ps earlier to 5.3 ps later than the flow's in release 1.0.
set port_low [setting ECO_PORT_LOW 356.0]
set port_high [setting ECO_PORT_HIGH 374.0]
set port_floor [setting ECO_PORT_FLOOR 354.0]
set port_mean_aim [setting ECO_PORT_MEAN 363.0]
set sink_cap [setting ECO_SINK_CAP 376.0]
set setup_margin [setting ECO_SETUP_MARGIN 15]
set hold_margin [setting ECO_HOLD_MARGIN 12]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage tree-eco-before

set before [cell_places]
remove_fillers
global_route -start_incremental

# Read every sink's arrival and the port registers'
set port_registers [port_registers]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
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
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: routed sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $earliest $latest $port_earliest $port_latest $port_mean]

set leaf_cap [setting ECO_LEAF_CAP 371.0]
set leaf_levels [setting ECO_LEAF_LEVELS 2]

# Speed up the latest leaves
# Routing reads some leaves later than the placement estimate that the tree was built on. Where a
# sink lies over the leaf cap, the buffer or clock gate that drives its leaf, and then the one above
# it, takes the size (in its own threshold, for a gate) that brings that leaf's latest sink earliest,
# so that the chain has room to delay the whole tree. A clock gate is judged by the latest sink below
# the buffer that drives it, so that a larger gate cannot delay the other gates on that net.
set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_sizes {ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
proc clock_output {cell} {
  foreach name {Y GCLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}
proc latest_below {driver} {
  set latest -1e9
  foreach pin [get_pins -of_objects [get_nets -of_objects [clock_output $driver]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] in {A CLK}} {
      set latest [expr {max($latest, [latest_below $cell])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
proc size_choices {master} {
  global buffer_sizes gate_sizes
  if {[string match BUF* $master]} {
    return $buffer_sizes
  }
  if {[regexp {^ICG[^_]*_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    set choices {}
    foreach size $gate_sizes {
      lappend choices ${size}_ASAP7_75t_$vt
    }
    return $choices
  }
  return {}
}
# Split the late leaf buffers that drive many loads
# A leaf buffer above a sink over the leaf cap (through at most one clock gate) that drives at least
# split_fanout clock gates and registers gets a twin of its own cell, on the same input net, which
# takes the half of its loads that lie farther along their wider spread. Each buffer then drives half
# the wire and pins, which brings its sinks earlier.
set split_fanout [setting ECO_SPLIT_FANOUT 12]
set split_names {}
foreach pin [concat [all_registers -clock core_clk -clock_pins] $macro_pins] {
  if {[get_property $pin arrival_max_rise] <= $leaf_cap} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[llength $driver] == 1 && [string match ICG* [get_property $driver ref_name]]} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [clock_input $driver]] -filter "direction == output"]]
  }
  if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} {
    continue
  }
  set name [get_full_name $driver]
  if {$name in $split_names} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [clock_output $driver]] -filter "direction == input"]
  if {[llength $loads] >= $split_fanout} {
    lappend split_names $name
  }
}
foreach name $split_names {
  split_leaf $name
}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: %d leaf buffers split; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  [llength $split_names] $earliest $latest $port_earliest $port_latest $port_mean]

set resized 0
foreach pin [concat [all_registers -clock core_clk -clock_pins] $macro_pins] {
  if {[get_property $pin arrival_max_rise] <= $leaf_cap} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  for {set level 0} {$level < $leaf_levels} {incr level} {
    set kept [get_property $driver ref_name]
    set choices [size_choices $kept]
    if {![llength $choices]} {
      break
    }
    set judged $driver
    if {[string match ICG* $kept]} {
      set above [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [clock_input $driver]] -filter "direction == output"]]
      if {[llength $above] == 1 && [clock_output $above] ne ""} {
        set judged $above
      }
    }
    set best [list $kept [latest_below $judged]]
    foreach cell $choices {
      replace_cell $driver [get_lib_cells */$cell]
      set latest [latest_below $judged]
      if {$latest < [lindex $best 1] - 0.05} {
        set best [list $cell $latest]
      }
    }
    replace_cell $driver [get_lib_cells */[lindex $best 0]]
    if {[lindex $best 0] ne $kept} {
      incr resized
    }
    if {[get_property $pin arrival_max_rise] <= $leaf_cap} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [clock_input $driver]] -filter "direction == output"]]
    if {[llength $driver] != 1} {
      break
    }
  }
}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: %d leaf buffers and gates resized; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $resized $earliest $latest $port_earliest $port_latest $port_mean]

# Lengthen the root chain where the routed tree came out early
# A buffer more at the root delays every sink alike. It is kept only if the trim below can fit it
# under the caps.
set trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set chain_room [setting ECO_CHAIN_ROOM 4.0]
set added ""
if {$port_mean < $port_mean_aim - 3.0 && $latest + $chain_room <= $sink_cap} {
  set root_net [[$block findBTerm core_clk] getNet]
  set first [lindex [get_cells -quiet clk_delay*] 0]
  lassign [[layout_inst [get_full_name $first]] getLocation] x y
  set added [insert_buffer -net [get_nets [$root_net getName]] -buffer_cell BUFx12_ASAP7_75t_SL \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_delay -net_name clk_delay_net]
  if {[catch {get_full_name $added} added_name]} {
    set added_name [$added getName]
  }
  set added $added_name
  lassign [arrivals] earliest latest port_earliest port_mean port_latest
  puts [format "ECO: root chain lengthened by %s; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
    $added $earliest $latest $port_earliest $port_latest $port_mean]
}

# Trim the root chain on the routed wires
# Each chain buffer in turn takes the size and threshold that bring the port registers' mean nearest
# its aim, with every sink under its cap and every port register under the window's top. While the
# latest sink lies over its cap, the buffer takes the cell that brings it earliest instead, and the
# steps below delay the early port registers.
set chain [get_cells -quiet clk_delay*]
foreach buffer $chain {
  set kept [get_property $buffer ref_name]
  lassign [arrivals] earliest latest port_earliest port_mean port_latest
  set over_cap [expr {$latest > $sink_cap}]
  set best [list $kept $port_mean $latest]
  foreach cell $trim_cells {
    replace_cell $buffer [get_lib_cells */$cell]
    lassign [arrivals] earliest latest port_earliest port_mean port_latest
    if {$over_cap} {
      if {$latest < [lindex $best 2] - 0.05} {
        set best [list $cell $port_mean $latest]
      }
    } elseif {$latest <= $sink_cap && $port_latest <= $port_high
        && abs($port_mean - $port_mean_aim) < abs([lindex $best 1] - $port_mean_aim)} {
      set best [list $cell $port_mean $latest]
    }
  }
  replace_cell $buffer [get_lib_cells */[lindex $best 0]]
  if {[lindex $best 0] ne $kept} {
    puts "ECO: root chain [get_full_name $buffer] from $kept to [lindex $best 0]"
  }
}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
if {$added ne "" && ($latest > $sink_cap || $port_latest > $port_high)} {
  set added_inst [layout_inst $added]
  set source [[$added_inst findITerm A] getNet]
  set output [[$added_inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $added_inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $source
  }
  puts "ECO: the added chain buffer did not fit under the caps and was taken out"
  lassign [arrivals] earliest latest port_earliest port_mean port_latest
}
puts [format "ECO: after the chain, sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $earliest $latest $port_earliest $port_latest $port_mean]

# Delay the leaves that clock mostly port registers
# Most early port registers sit ten or so to a leaf of the tree, a buffer or a clock gate that clocks
# registers only, and at least half of them port registers. Such a leaf is delayed as a whole, by a
# slower size or threshold of its buffer, or by a buffer ahead of it with the leaf in its own or a
# slower threshold: one cell or none where a buffer for each register costs ten, in clock power too.
# Of the choices, the one that leaves the fewest of its port registers under the window's low end is
# kept, with every register under the window's top and the slew at their pins under leaf_slew ps; ties
# go to the mean nearest the aim. The port registers that stay early get a buffer of their own below.
if {[setting ECO_LEAF_DELAY 0]} {
  set leaf_slew [setting ECO_LEAF_SLEW 60.0]
  set leaf_resizes {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L
    BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
  set leaf_pads {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
  proc leaf_score {sinks} {
    global port_low port_high port_aim_leaf port_registers
    set low 0
    set sum 0.0
    set top -1e9
    set slew 0.0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $port_low && [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        incr low
      }
      set sum [expr {$sum + $arrival}]
      set top [expr {max($top, $arrival)}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $low [expr {abs($sum / [llength $sinks] - $port_aim_leaf)}] $top $slew]
  }
  set port_aim_leaf $port_mean_aim
  set leaves {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins $name/CLK]
    if {[get_property $pin arrival_max_rise] >= $port_low} {
      continue
    }
    set driver [net_driver [[[layout_inst $name] findITerm CLK] getNet]]
    if {$driver ne "NULL" && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] 1
    }
  }
  set leaf_resized 0
  set leaf_padded 0
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findInst $leaf_name]
    set gate [string match ICG* [[$leaf getMaster] getName]]
    set output [expr {$gate ? "GCLK" : "Y"}]
    set input [expr {$gate ? "CLK" : "A"}]
    set sinks {}
    set ports 0
    set registers_only 1
    foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set timer_name [string map {\\ ""} [[$iterm getInst] getName]]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
        continue
      }
      lappend sinks [get_pins $timer_name/CLK]
      if {[dict exists $port_registers $timer_name]} {
        incr ports
      }
    }
    if {!$registers_only || 2 * $ports < [llength $sinks]} {
      continue
    }
    set cell [get_cells [string map {\\ ""} $leaf_name]]
    set kept [get_property $cell ref_name]
    set best [concat [list resize $kept $kept] [leaf_score $sinks]]
    foreach choice [expr {$gate ? {} : $leaf_resizes}] {
      replace_cell $cell [get_lib_cells */$choice]
      lassign [leaf_score $sinks] low distance top slew
      if {$top <= $port_high - 1.0 && $slew <= $leaf_slew
          && ($low < [lindex $best 3] || ($low == [lindex $best 3] && $distance < [lindex $best 4]))} {
        set best [list resize $choice $choice $low $distance $top $slew]
      }
    }
    replace_cell $cell [get_lib_cells */$kept]
    set sizes [list $kept]
    foreach {from to} {_SL$ _L _SL$ _R _L$ _R} {
      if {[regsub $from $kept $to slower] && [lsearch -exact $dont_use_names $slower] < 0} {
        lappend sizes $slower
      }
    }
    lassign [$leaf getLocation] x y
    set input_net [[$leaf findITerm $input] getNet]
    foreach choice $leaf_pads {
      set buffer [insert_buffer -net [get_nets [$input_net getName]] -load_pins [get_pins [get_full_name $cell]/$input] \
        -buffer_cell $choice -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clk_leaf_pad -net_name clk_leaf_pad_net]
      foreach size $sizes {
        replace_cell $cell [get_lib_cells */$size]
        lassign [leaf_score $sinks] low distance top slew
        if {$top <= $port_high - 1.0 && $slew <= $leaf_slew
            && ($low < [lindex $best 3] || ($low == [lindex $best 3] && $distance < [lindex $best 4]))} {
          set best [list pad $choice $size $low $distance $top $slew]
        }
      }
      replace_cell $cell [get_lib_cells */$kept]
      set buffer_inst [layout_inst [instance_name $buffer]]
      set pad_output [[$buffer_inst findITerm Y] getNet]
      set leaf_input [$leaf findITerm $input]
      $leaf_input disconnect
      odb::dbInst_destroy $buffer_inst
      $leaf_input connect $input_net
      odb::dbNet_destroy $pad_output
    }
    lassign $best how choice size low distance top slew
    puts [format "ECO: leaf %s of %d registers, %d port registers: %s %s, leaf %s; %d early, latest %.1f ps, slew %.1f ps" \
      $leaf_name [llength $sinks] $ports $how $choice $size $low $top $slew]
    if {$how eq "resize" && $choice ne $kept} {
      replace_cell $cell [get_lib_cells */$choice]
      incr leaf_resized
    } elseif {$how eq "pad"} {
      insert_buffer -net [get_nets [$input_net getName]] -load_pins [get_pins [get_full_name $cell]/$input] \
        -buffer_cell $choice -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clk_leaf_pad -net_name clk_leaf_pad_net
      replace_cell $cell [get_lib_cells */$size]
      incr leaf_padded
    }
  }
  lassign [arrivals] earliest latest port_earliest port_mean port_latest
  puts [format "ECO: of %d leaves with early port registers, %d resized and %d on a buffer ahead; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
    [dict size $leaves] $leaf_resized $leaf_padded $earliest $latest $port_earliest $port_latest $port_mean]
}

# Give a port register that is still early a buffer of its own
# Of a few buffer sizes, the first whose arrival lands between the floor and the window's top is kept;
# where none does, the register is left as it is.
set pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set padded 0
set unpadded 0
foreach name [dict keys $port_registers] {
  set pin [get_pins $name/CLK]
  if {[get_property $pin arrival_max_rise] >= $port_low} {
    continue
  }
  set kept ""
  foreach cell $pad_cells {
    set buffer [pad_clock_pin $name $cell]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $port_floor && $arrival <= $port_high - 1.0} {
      set kept $cell
      break
    }
    unpad_clock_pin $name $buffer
  }
  if {$kept eq ""} {
    incr unpadded
  } else {
    incr padded
  }
}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: %d port registers on a buffer of their own, %d left early; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $padded $unpadded $earliest $latest $port_earliest $port_latest $port_mean]

# Give an SRAM clock pin that sets the skew a buffer of its own
# The SRAM pins are hung on the tree no later than its latest register, and some land early. A pin more
# than max_skew ps before the latest sink takes the first of a few buffer sizes that brings it inside.
set max_skew [setting ECO_MAX_SKEW 57.0]
set macro_padded 0
foreach pin $macro_pins {
  lassign [arrivals] earliest latest
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $latest - $max_skew} {
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [layout_inst $inst_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach cell $pad_cells {
    set net [[$inst findITerm clk] getNet]
    set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pin -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_pad -net_name clk_pad_net]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $latest - $max_skew && $arrival <= $latest} {
      incr macro_padded
      break
    }
    set buffer_inst [layout_inst [instance_name $buffer]]
    set source [[$buffer_inst findITerm A] getNet]
    set output [[$buffer_inst findITerm Y] getNet]
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer_inst
    $clock_pin connect $source
    odb::dbNet_destroy $output
  }
}
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: %d SRAM clock pins on a buffer of their own; sinks %.1f to %.1f ps" $macro_padded $earliest $latest]

# Read the constraints with the neighbours' launch and capture
# Outputs get the hold of the neighbours' flops at FF on top of the mode's, which counts from the
# block's own mean arrival.
proc read_tree_constraints {} {
  read_constraints
  read_sdc constraints/neighbour_capture.sdc
}

# Setup slack of a register, as capture and as launch
# A launch counts launch_reserve ps less, because the paths that it starts must keep the mode's margin,
# while a capture from the neighbours' launch needs only its own few ps.
set launch_reserve [setting ECO_LAUNCH_RESERVE 10.0]
proc data_pins {name} {
  set data {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend data $pin
    }
  }
  return $data
}
proc register_slack {name} {
  global launch_reserve
  set worst 1e9
  foreach path [find_timing_paths -to [data_pins $name] -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack] - $launch_reserve)}]
  }
  return $worst
}

# Clock the near-missing capture registers later, leaf by leaf
# Registers that capture an input from the neighbours' launch with under capture_target ps of slack
# sit on leaves of the tree's SLVT buffers. Each such leaf buffer takes the threshold or size that
# gives its registers the most setup slack, captures and launches alike, with every sink on it under
# the window's top. The timer's late arrivals carry the mode's 5% derate, so they are read back to
# SS without derates.
set capture_target [setting ECO_CAPTURE_TARGET 10.0]
set late_derate 1.05
set leaf_cells {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
read_tree_constraints
set captures [capture_registers $capture_target]
set leaves {}
dict for {name slack} $captures {
  set driver [net_driver [[[layout_inst $name] findITerm CLK] getNet]]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves [$driver getName] 1
  }
}
set slowed 0
foreach leaf [dict keys $leaves] {
  set cell [get_cells [string map {\\ ""} $leaf]]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] -filter "direction == input"] {
    set sink [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $sink ref_name]]} {
      lappend sinks [get_full_name $sink]
    }
  }
  set kept [get_property $cell ref_name]
  set best {}

  # Take the registers' slack on the leaf's own cell first, which need not be one of the choices
  set start 1e9
  foreach sink $sinks {
    set start [expr {min($start, [register_slack $sink])}]
  }
  foreach choice $leaf_cells {
    replace_cell $cell [get_lib_cells */$choice]
    set latest [expr {[latest_below $cell] / $late_derate}]
    set worst 1e9
    foreach sink $sinks {
      set worst [expr {min($worst, [register_slack $sink])}]
    }
    if {$latest <= $port_high && ($best eq "" || $worst > [lindex $best 1])} {
      set best [list $choice $worst]
    }
  }
  if {$best eq "" || [lindex $best 1] < $start + 0.2} {
    set best [list $kept $start]
  }
  replace_cell $cell [get_lib_cells */[lindex $best 0]]
  if {[lindex $best 0] ne $kept} {
    incr slowed
    puts [format "ECO: leaf %s from %s to %s, its registers' worst setup slack %.1f to %.1f ps" \
      [get_full_name $cell] $kept [lindex $best 0] $start [lindex $best 1]]
  }
}
puts "ECO: [dict size $captures] capture registers under $capture_target ps of slack on [dict size $leaves] leaves, $slowed leaves slowed"

# Give the capture registers that still miss the LVT flop
# The LVT flop has a shorter setup time and clock-to-output than the RVT one of the same size.
set swapped 0
dict for {name slack} [capture_registers $capture_target] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[regsub {_R$} $master _L faster] && [lsearch -exact $dont_use_names $faster] < 0} {
    replace_cell $cell [get_lib_cells */$faster]
    incr swapped
  }
}
puts "ECO: $swapped capture registers from RVT to LVT"

# Take surplus hold buffers off the paths of the capture registers that still miss
# The hold repair on the global routes padded paths for a tree that this stage has since moved. A hold
# buffer on a near-missing capture path is taken out, or else given the SLVT threshold, where every end
# that it drives keeps the hold margin at FF and the capture gains setup. Otherwise it is put back.
proc worst_hold {pins} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set holds_removed 0
set holds_faster 0
dict for {name slack} [capture_registers $capture_target] {
  set path [lindex [find_timing_paths -to [data_pins $name] -path_delay max -group_path_count 1] 0]
  set holds {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $cell_name]} {
      lappend holds $cell_name
    }
  }
  foreach buffer_name $holds {
    set ends [get_fanout -from [get_pins $buffer_name/Y] -endpoints_only -flat]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/Y]] -filter "direction == input"] {
      lappend loads [get_full_name $pin]
    }
    set master [get_property [get_cells $buffer_name] ref_name]
    lassign [[layout_inst $buffer_name] getLocation] x y
    set setup_before [register_slack $name]

    # Try without the buffer
    remove_buffers $buffer_name
    if {[worst_hold $ends] >= $hold_margin && [register_slack $name] > $setup_before + 0.5} {
      incr holds_removed
      set load [lindex $loads 0]
      set net [[[layout_inst [get_full_name [get_cells -of_objects [get_pins $load]]]] findITerm [get_property [get_pins $load] lib_pin_name]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set buffer [insert_buffer -net [get_nets -of_objects [get_pins [lindex $loads 0]]] -load_pins [get_pins $loads] \
      -buffer_cell $master -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name hold_kept -net_name hold_kept_net]
    set cell [get_cells [instance_name $buffer]]

    # Try the SLVT threshold
    if {[regsub {_(R|L)$} $master _SL faster] && [lsearch -exact $dont_use_names $faster] < 0} {
      replace_cell $cell [get_lib_cells */$faster]
      if {[worst_hold $ends] >= $hold_margin && [register_slack $name] > $setup_before + 0.5} {
        incr holds_faster
      } else {
        replace_cell $cell [get_lib_cells */$master]
      }
    }
  }
}
puts "ECO: $holds_removed hold buffers taken off the near-missing capture paths, $holds_faster given the SLVT threshold"

# Give the capture registers that still miss a clock buffer of their own
# Each pad size is tried, and the one that gives the register the most setup slack is kept, where the
# register stays under the window's top.
set clocked_later 0
set captures [capture_registers $capture_target]
dict for {name slack} $captures {
  set pin [get_pins $name/CLK]
  set start [register_slack $name]
  set best {}
  foreach cell $pad_cells {
    set buffer [pad_clock_pin $name $cell]
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    set worst [register_slack $name]
    unpad_clock_pin $name $buffer
    if {$arrival <= $port_high && $worst > $start + 0.5 && ($best eq "" || $worst > [lindex $best 1])} {
      set best [list $cell $worst]
    }
  }
  if {$best ne ""} {
    pad_clock_pin $name [lindex $best 0]
    incr clocked_later
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: %d of %d capture registers on a clock buffer of their own; sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $clocked_later [dict size $captures] $earliest $latest $port_earliest $port_latest $port_mean]

# Repair the trees below scan_en and test_mode
# A layout that was not built on release 1.0's repaired trees gets the same repair here.
if {[setting ECO_SCAN_TREES 0]} {
  repair_scan_trees
}

# Repair setup, hold and the inputs from the neighbours' launch on the routed wires
# Sizing, buffering and cloning only: with pins kept in place no cone of logic is rebuilt. Hold is
# padded only where it misses the margin, and only to the margin.
read_tree_constraints
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Take out the hold buffers that the routed wires no longer need
# The hold repair on the global routes padded each end to its margin on estimated wires, and this
# stage has moved many clock pins since. A buffer that ends a chain and whose paths keep more than
# trim_room ps of hold at FF over the margin is taken out; the repair below pads again any end that
# this leaves short.
set trim_room [setting ECO_HOLD_TRIM_ROOM 12.0]
set trimmed {}
set trimmed_loads {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  set output [get_pins $name/Y]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set chain_end 1
  foreach load $loads {
    if {[string match hold* [get_full_name [get_cells -of_objects $load]]]} {
      set chain_end 0
    }
  }
  if {!$chain_end} {
    continue
  }
  set worst 1e9
  foreach path [find_timing_paths -through $output -path_delay min -corner fast -group_path_count 1] {
    set worst [get_property $path slack]
  }
  if {$worst >= $hold_margin + $trim_room} {
    lappend trimmed $name
    foreach load $loads {
      lappend trimmed_loads [list [get_full_name [get_cells -of_objects $load]] [get_property $load lib_pin_name]]
    }
  }
}
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}
foreach load $trimmed_loads {
  lassign $load inst_name pin_name
  set net [[[layout_inst $inst_name] findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $trimmed] hold buffers taken out, with over [expr {$hold_margin + $trim_room}] ps of hold at FF"

# Hold the SRAM inputs to a wider margin
# Sign-off's extraction reads the SRAMs' clock branches, which are hung high in the tree on long wires,
# slower than the flow's: their inputs' hold slack at FF came out 4 to 7 ps smaller there. Their clock
# pins take that much more hold uncertainty for the repair.
set macro_hold_uncertainty [setting ECO_MACRO_HOLD_UNCERTAINTY 17.0]
set hold_setup_margin [setting ECO_HOLD_SETUP_MARGIN 6.0]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$::env(HOLD_MISSED_ONLY_ARGS) -skip_pin_swap
unset_clock_uncertainty -hold $macro_pins
read_tree_constraints

# Pad the hold paths whose clocks part at the top of the tree
# Sign-off's extraction also reads the long wires of the tree's first levels slower than the flow's.
# Core clock register paths whose launch and capture clocks part no lower than a first-level buffer
# of the builder's tree came out up to 5.4 ps shorter of hold there, against under 4 ps for the rest.
# Where they have under far_margin ps at FF, each gets a hold buffer at its data pin or, where that
# pin's setup can't spare it, at the first pin after the launch register.
set far_margin [setting ECO_FAR_HOLD_MARGIN 19.0]
proc clock_ancestry {inst_name} {
  set chain {}
  set net [[[layout_inst $inst_name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend chain [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [lreverse $chain]
}
set ancestries {}
set far_pads {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $far_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set names {}
  foreach pin [list $start $end] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      break
    }
    set name [get_full_name $cell]
    if {![dict exists $ancestries $name]} {
      dict set ancestries $name [clock_ancestry $name]
    }
    lappend names $name
  }
  if {[llength $names] != 2} {
    continue
  }
  set launch [dict get $ancestries [lindex $names 0]]
  set capture [dict get $ancestries [lindex $names 1]]
  set common 0
  while {$common < [llength $launch] && [lindex $launch $common] eq [lindex $capture $common]} {
    incr common
  }
  set root 0
  while {[string match clk_delay* [lindex $capture $root]]} {
    incr root
  }
  if {$root == 0 || $common > $root + 2} {
    continue
  }
  # Pad the data pin, or else the first pin after the launch register, where setup spares it
  set launch_cell [lindex $names 0]
  set first ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"
        && [get_full_name [get_cells -of_objects $pin]] ne $launch_cell} {
      set first $pin
      break
    }
  }
  foreach pin [list $end $first] {
    if {$pin eq ""} {
      continue
    }
    set setup 1e9
    foreach late [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      set setup [get_property $late slack]
    }
    if {$setup >= 40.0} {
      dict set far_pads [get_full_name $pin] 1
      break
    }
  }
}
foreach pin_name [dict keys $far_pads] {
  set pin [get_pins $pin_name]
  lassign [[layout_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_far -net_name hold_far_net
}
puts "ECO: [dict size $far_pads] register paths parting at the tree's top under $far_margin ps of hold at FF padded"
report_stage tree-eco-repair

# Pad the input paths that meet hold narrowly
# Sign-off read the frame store's read-data paths at FF 4.5 ps closer to hold than the flow's
# extraction does (release 1.1's trials), so input paths under 16 ps of hold at FF get a buffer.
read_tree_constraints
pad_input_hold 16.0 40.0 hold_input
report_stage tree-eco-hold

# Route the changes, fill and connect
route_changes $before 7_tree_eco_drc.rpt
check_antennas
filler_placement FILLER*
global_connect
check_placement

# Report timing on extracted wires, from the neighbours' arrival and then as the mode's constraints alone
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage tree-eco
read_sdc $::env(SDC_FILE)
report_stage tree-eco-mode
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [arrivals] earliest latest port_earliest port_mean port_latest
puts [format "ECO: routed sinks %.1f to %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" \
  $earliest $latest $port_earliest $port_latest $port_mean]

# Save the changed design and its netlist
write_db $flow_dir/7_tree_eco.odb
write_def $flow_dir/7_tree_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/7_tree_eco.v
exit
