# Engineering change procedures

# A setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Find a layout instance by the timer's name, which lacks the escapes that the layout puts before brackets
proc layout_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Name an instance that a command returned, from the timer or the layout
proc instance_name {inst} {
  if {[catch {get_full_name $inst} name]} {
    set name [$inst getName]
  }
  return $name
}

# Put a buffer of the given cell ahead of a register's clock pin, and take it out again
proc pad_clock_pin {name cell} {
  set inst [layout_inst $name]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm CLK] getNet]
  return [insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name/CLK] -buffer_cell $cell \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_pad -net_name clk_pad_net]
}
proc unpad_clock_pin {name buffer} {
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set buffer_inst [layout_inst $buffer_name]
  set source [[$buffer_inst findITerm A] getNet]
  set output [[$buffer_inst findITerm Y] getNet]
  set clock_pin [[layout_inst $name] findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer_inst
  $clock_pin connect $source
  odb::dbNet_destroy $output
}

# Return the registers that capture an input from the neighbours' launch with less than the given slack
proc capture_registers {below} {
  set registers {}
  foreach prefix {fc_ tcp_ fs_} {
    foreach path [find_timing_paths -from [get_ports $prefix* -filter "direction == input"] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
      if {[get_property $path slack] >= $below} {
        continue
      }
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] [get_property $path slack]
      }
    }
  }
  return $registers
}

# Give a clock buffer a twin on its input net, which takes the farther half of its loads
proc split_leaf {name} {
  set block [ord::get_db_block]
  set inst [layout_inst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  lassign [$inst getLocation] x y
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  set here [expr {$axis ? $y : $x}]
  if {abs([lindex $first 0 $axis] - $here) <= abs([lindex $second end $axis] - $here)} {
    set moved $second
  } else {
    set moved $first
  }

  # Place the twin at the middle of its loads; the legalization after the edits finds it a site
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set twin_name [string map {\\ "" [ _ ] _ . _} $name]_split
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${twin_name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $net
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  puts "ECO: leaf $name split, [llength $moved] of [llength $loads] loads on $twin_name"
}

# Note each cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Legalize the new, resized and moved cells alone, and route again the nets whose pins changed or moved
# This is the last part of release 1.0's ECO stage, written again here, because that stage stays as it
# was so that release 1.0's layout rebuilds byte for byte.
proc route_changes {before drc_report} {
  global flow_dir
  set block [ord::get_db_block]
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  # Free only the cells locked here, so that cells locked before, such as the tap cells, stay locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $changed new, resized or moved cells, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/$drc_report -verbose 1
}
# Input paths under the given hold slack
# The ends are the D pins of registers, with the slack that the timer reads under the constraints as
# they stand, worst corner first (FF).
proc short_input_holds {below} {
  set inputs [get_ports -filter "direction == input"]
  set ends {}
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e6] {
    if {[get_property $path slack] >= $below} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    dict set ends [get_full_name $pin] [get_property $path slack]
  }
  return $ends
}

# Pad the input paths that meet hold narrowly
# Input paths under the given hold slack at FF get a BUFx2_ASAP7_75t_R ahead of the register, where
# their setup slack spares setup_spare ps; buffer_name names the new cells. With setup_corner, setup is
# read at that corner alone.
proc pad_input_hold {below setup_spare buffer_name {setup_corner ""}} {
  set hold_pads {}
  dict for {pin_name slack} [short_input_holds $below] {
    set setup 1e9
    set corner_args [expr {$setup_corner eq "" ? {} : [list -corner $setup_corner]}]
    foreach late [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1 {*}$corner_args] {
      set setup [expr {min($setup, [get_property $late slack])}]
    }
    if {$setup >= $setup_spare} {
      dict set hold_pads $pin_name $slack
    }
  }
  dict for {pin_name slack} $hold_pads {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    lassign [[layout_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
  }
  puts "ECO: [dict size $hold_pads] input paths under $below ps of hold at FF padded"
}

# Pad the input paths that meet hold narrowly, keeping setup
# Each input path under the given hold slack at FF gets a buffer, named buffer_name, ahead of one input
# pin of the path. The pins are tried from the register back towards the port and the cells in the
# order given, and the first buffer that leaves every path through it setup_keep ps of setup slack at
# SS stays. A pin nearer the port often carries only the early input, where the register's own pin
# also takes a late one (fc_rx_sof and fc_rx_eof both reach u_ingest.u_rx_buffer.in_frame).
proc pad_input_hold_kept {below setup_keep buffer_name cells} {
  set hold_ends [short_input_holds $below]
  set padded 0
  dict for {end_name slack} $hold_ends {
    set end_pin [get_pins $end_name]
    # Take the path's pins from its input port on, since a launch at a reference pin's arrival lists
    # that pin's clock path first, from the core_clk port.
    set path_pins {}
    foreach path [find_timing_paths -from [get_ports -filter "direction == input"] -to $end_pin -path_delay min \
        -corner fast -group_path_count 1] {
      set data 0
      set start [get_full_name [get_property $path startpoint]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} {
          set data 1
        } elseif {$data && [get_property $pin direction] eq "input"} {
          set path_pins [linsert $path_pins 0 [get_full_name $pin]]
        }
      }
    }
    set kept ""
    foreach pin_name $path_pins {
      foreach cell $cells {
        set buffer [pad_data_pin $pin_name $cell $buffer_name]
        set setup 1e9
        foreach late [find_timing_paths -through [get_pins [get_full_name $buffer]/Y] -path_delay max -corner slow \
            -group_path_count 1] {
          set setup [get_property $late slack]
        }
        if {$setup >= $setup_keep} {
          set kept "$cell ahead of $pin_name"
          break
        }
        unpad_data_pin $pin_name $buffer
      }
      if {$kept ne ""} {
        break
      }
    }
    if {$kept eq ""} {
      puts [format "ECO: input path to %s at %.1f ps of hold: no buffer keeps %.1f ps of setup; left" \
        $end_name $slack $setup_keep]
      continue
    }
    incr padded
    set hold $slack
    foreach path [find_timing_paths -to $end_pin -path_delay min -corner fast -group_path_count 1] {
      set hold [get_property $path slack]
    }
    puts [format "ECO: input path to %s from %.1f to %.1f ps of hold, %s" $end_name $slack $hold $kept]
  }
  puts "ECO: $padded of [dict size $hold_ends] input paths under $below ps of hold at FF padded"
}

# Put a buffer ahead of a data pin, and take it out again
proc pad_data_pin {pin_name cell buffer_name} {
  set inst [layout_inst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  lassign [$inst getLocation] x y
  return [insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
    -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net]
}
proc unpad_data_pin {pin_name buffer} {
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set buffer_inst [layout_inst $buffer_name]
  set source [[$buffer_inst findITerm A] getNet]
  set output [[$buffer_inst findITerm Y] getNet]
  set pin [get_pins $pin_name]
  set load [[layout_inst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  $load disconnect
  odb::dbInst_destroy $buffer_inst
  $load connect $source
  odb::dbNet_destroy $output
}

# Clock the near-missing capture registers later, within the port registers' window
# A register that captures an input from the neighbours' launch with under pad_below ps of slack gets
# a BUFx2_ASAP7_75t_SL of its own ahead of its clock pin (pad_delay ps at SS, gated_pad_delay behind a
# clock gate), where its arrival stays under port_cap and the paths that it launches keep the buffer's
# delay and launch_margin in hand. Arrivals are read at the slow corner without derates; the
# constraints are read again at the end.
proc clock_captures_later {pad_below port_cap pad_delay gated_pad_delay launch_margin} {
  set block [ord::get_db_block]
  set candidates [capture_registers $pad_below]
  # Slack of the paths that each candidate launches, under the mode's derates
  set launch_slack {}
  dict for {name slack} $candidates {
    set worst 1e9
    foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set launch_slack $name $worst
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sink_pads {}
  set no_room 0
  set no_launch 0
  dict for {name slack} $candidates {
    set inst [layout_inst $name]
    set net [[$inst findITerm CLK] getNet]
    set delay [expr {[string match ICG* [[[net_driver $net] getMaster] getName]] ? $gated_pad_delay : $pad_delay}]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival + $delay > $port_cap} {
      incr no_room
      continue
    }
    if {[dict get $launch_slack $name] < $delay + $launch_margin} {
      incr no_launch
      continue
    }
    dict set sink_pads [$inst getName] [$net getName]
  }
  read_constraints
  dict for {inst_name net_name} $sink_pads {
    lassign [[$block findInst $inst_name] getLocation] x y
    insert_buffer -net [get_nets $net_name] -load_pins [get_pins [string map {\\ ""} $inst_name]/CLK] \
      -buffer_cell BUFx2_ASAP7_75t_SL \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_late -net_name clk_late_net
  }
  puts [format "ECO: %d capture registers under %.0f ps of slack, %d clocked later, %d with no room under %.0f ps, %d whose launches can't spare it" \
    [dict size $candidates] $pad_below [dict size $sink_pads] $no_room $port_cap $no_launch]
  return [dict size $sink_pads]
}

# The nets of a port's tree: the port's net and those behind each buffer or inverter that it feeds
proc port_tree_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Repair the trees below scan_en and test_mode on the routed wires
# The repair leaves nets under case analysis alone, and only extraction shows the slew at the far SE
# pins. So the trees below scan_en and test_mode are released, every other net is held, and long
# wires in the trees are buffered too, because a plain repair left 500 ps of slew on one long branch.
# The caller reads the constraints again afterwards, which puts the case analysis back.
proc repair_scan_trees {} {
  set block [ord::get_db_block]
  set tree_nets {}
  foreach port {scan_en test_mode} {
    foreach net [port_tree_nets $port] {
      dict set tree_nets [$net getName] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $tree_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend held_nets [$net getName]
    }
  }
  puts "Repairing [dict size $tree_nets] nets below scan_en and test_mode"
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_dont_touch [get_nets $held_nets]
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
  unset_dont_touch [get_nets $held_nets]
}
