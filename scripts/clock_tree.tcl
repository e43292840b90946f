# Clock tree check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# Read the settings
set def_file build/flow/7_eco.def
if {[info exists ::env(CLOCK_DEF)]} {
  set def_file $::env(CLOCK_DEF)
}
set sdc_file constraints/func.sdc
set mode func
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc_file $::env(CLOCK_SDC)
  set mode ""
}
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set spef_file ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_file $::env(CLOCK_SPEF)
}
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set out_dir build/clock
if {[info exists ::env(CLOCK_DIR)]} {
  set out_dir $::env(CLOCK_DIR)
}
set clocks {core_clk reg_clk}

# Limits of the specification, in ps
set insertion_limit 380.0
set skew_limit 60.0
set neighbour_arrival 380.0
set port_earliest 350.0
set port_mean_floor 360.0
set window_earliest $port_earliest
# A release may hold the port registers inside the window by a margin of its own
if {[info exists ::env(CLOCK_PORT_EARLIEST)]} {
  set port_earliest $::env(CLOCK_PORT_EARLIEST)
}
set port_latest $neighbour_arrival
if {[info exists ::env(CLOCK_PORT_LATEST)]} {
  set port_latest $::env(CLOCK_PORT_LATEST)
}
if {[info exists ::env(CLOCK_PORT_MEAN)]} {
  set port_mean_floor $::env(CLOCK_PORT_MEAN)
}
set port_prefixes {fc_ tcp_ fs_}

set misses {}

# Read the pending list
# A port register under a release's own floor but inside the specification's window is counted only if
# signoff/pending does not list clock_port_early.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

# Stop at once on an input that can't be read
proc give_up {text} {
  puts "CLOCK FAIL: $text"
  exit 1
}

# Count a miss under a short name for the verdict
proc miss {name text} {
  global misses
  lappend misses [list $name $text]
}

# Check the inputs
if {$corner ni {SS FF}} {
  give_up "unknown corner '$corner', wanted SS or FF"
}
if {$mode eq ""} {
  give_up "no CLOCK_MODE given for $sdc_file"
}
set inputs [list $def_file $sdc_file]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "can't read $file"
  }
}
file mkdir $out_dir

# Pin the thread count, and read one corner's Liberty and the layout
source scripts/read_corner.tcl
read_corner_layout $corner $def_file
set block [ord::get_db_block]

# Note the clock-path slew limits
set slew_limits {}
rename set_max_transition clock_tree_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lassign $words limit objects
    foreach clock $objects {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
        dict set slew_limits $name $limit
      }
    }
  }
  uplevel 1 [list clock_tree_set_max_transition {*}$args]
}

# Read the constraints with the tree built
puts "Reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "can't read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Read sign-off's parasitics where given
# They have no fallback: a file that is missing, or that leaves a loaded net unannotated, fails the check.
if {$spef_file ne ""} {
  read_signoff_parasitics $spef_file
  set wires "sign-off parasitics $spef_file"
} else {
  # Extract the routed wires
  # Set the platform's layer values first, or the extractor may guess each layer's resistance from its
  # size. Where extraction fails, the wires are estimated from placement and the report says so.
  puts "Extracting parasitics"
  source $platform_dir/setRC.tcl
  set flow_spef $out_dir/[file rootname [file tail $def_file]]_${corner}_$mode.spef
  if {[catch {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_spef
    read_spef $flow_spef
  } message]} {
    puts "Extraction failed ($message), so the wires are estimated from placement"
    estimate_parasitics -placement
    set wires "flow extraction failed, estimated from placement"
  } else {
    set wires "flow extraction"
  }
  file delete $flow_spef
}
puts "Parasitics: $wires"

# Time the tree at nominal delay
# The derates of the constraints are taken off, because the limits hold the tree itself, not its margin for variation.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "Clock tree at $corner in $mode mode ($sdc_file), $wires, derates off"

# Find a layout instance by name
# The timer may give names without the escapes that the DEF put before brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    give_up "no instance $name in the layout"
  }
  return $inst
}

# Read each sink's insertion
set sinks {}
set register_clocks {}
set found_clocks {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    miss "$clock missing" "$sdc_file defines no clock $clock"
    continue
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    miss "$clock empty" "$clock reaches no register"
    continue
  }
  lappend found_clocks $clock
  set arrivals {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [find_inst $inst_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      miss "$clock arrival" "$clock reaches no arrival at $pin_name"
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [string length $inst_name]+1 end]]
    lappend arrivals [list $arrival $pin_name [$inst getName] [[$inst getMaster] isBlock] $iterm]
    dict lappend register_clocks [$inst getName] $clock
  }
  dict set sinks $clock [lsort -real -index 0 $arrivals]
}

# Find unclocked registers and macros
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst_name [[find_inst [get_full_name [get_cells -of_objects $pin]]] getName]
  if {![dict exists $register_clocks $inst_name]} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $register_clocks [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  miss "unclocked registers" "[llength $unclocked] registers or macros have no clock, such as [lindex $unclocked 0]"
}

# Return the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return whether a cell is a clock gate
proc is_gate {inst} {
  global gate_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $gate_masters $master]} {
    dict set gate_masters $master [get_property [get_cells [$inst getName]] is_clock_gate]
  }
  return [dict get $gate_masters $master]
}
set gate_masters {}

# Walk up a tree to its port
# A net is gated where a clock gate drives it or any net above it.
proc trace_up {net} {
  global gated gates stops
  set path {}
  set above 0
  while {$net ne "NULL"} {
    if {[dict exists $gated $net]} {
      set above [dict get $gated $net]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend path [list $net 0]
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[is_gate $inst]} {
      dict set gates [$inst getName] 1
      lappend path [list $net 1]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      lappend path [list $net 0]
      set net [[lindex $inputs 0] getNet]
    } else {
      dict set stops [$inst getName] [[$inst getMaster] getName]
      lappend path [list $net 0]
      break
    }
  }
  foreach step [lreverse $path] {
    lassign $step net gate
    set above [expr {$above || $gate}]
    dict set gated $net $above
  }
  return $above
}

# Trace each clock's tree
puts "Tracing the clock trees"
set trees {}
foreach clock $found_clocks {
  set gated {}
  set gates {}
  set stops {}
  set gated_flops 0
  set flops 0
  foreach sink [dict get $sinks $clock] {
    lassign $sink arrival pin_name inst_name macro iterm
    set behind [trace_up [$iterm getNet]]
    if {!$macro} {
      incr flops
      incr gated_flops $behind
    }
  }
  dict for {inst master} $stops {
    puts "Note: $clock passes $inst ($master), which has several inputs, and is traced no further"
  }
  dict set trees $clock [list [dict keys $gated] [dict size $gates] $gated_flops $flops]
}

# Read the slew at every pin of a tree
proc tree_slews {nets} {
  set slews {}
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [get_ports [$bterm getName]]
    }
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# Report each clock's tree
puts ""
puts [format "%-8s %-6s %-9s %7s %7s %11s %9s %9s %9s %9s %10s" \
  corner mode clock flops "macro pins" "clock gates" "min ps" "mean ps" "max ps" "skew ps" "slew ps"]
set details {}
foreach clock $found_clocks {
  set arrivals [dict get $sinks $clock]
  set total 0.0
  set macro_pins 0
  foreach sink $arrivals {
    set total [expr {$total + [lindex $sink 0]}]
    incr macro_pins [lindex $sink 3]
  }
  set mean [expr {$total / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  lassign [dict get $trees $clock] nets gate_count gated_flops flops
  set slews [tree_slews $nets]
  lassign [lindex $slews 0] worst_slew worst_slew_pin
  puts [format "%-8s %-6s %-9s %7d %10d %11d %9.1f %9.1f %9.1f %9.1f %10.1f" \
    $corner $mode $clock $flops $macro_pins $gate_count $earliest $mean $latest $skew $worst_slew]

  lappend details "$clock latest pins:"
  foreach sink [lrange [lreverse $arrivals] 0 2] {
    lappend details [format "  %.1f ps %s" {*}[lrange $sink 0 1]]
  }
  lappend details "$clock earliest pin:"
  lappend details [format "  %.1f ps %s" $earliest $earliest_pin]
  lappend details [format "%s: %d clock gates, %d of %d flops (%.1f%%) behind them" \
    $clock $gate_count $gated_flops $flops [expr {$flops ? 100.0 * $gated_flops / $flops : 0.0}]]
  lappend details [format "%s: worst clock-path slew %.1f ps at %s" $clock $worst_slew $worst_slew_pin]

  # Hold insertion and skew to their limits
  if {$latest > $insertion_limit} {
    set over 0
    foreach sink $arrivals {
      if {[lindex $sink 0] > $insertion_limit} {
        incr over
      }
    }
    miss "$clock insertion" [format "%s insertion %.1f ps at %s, over %.0f ps at %d of %d pins" \
      $clock $latest $latest_pin $insertion_limit $over [llength $arrivals]]
  }
  if {$skew > $skew_limit} {
    miss "$clock skew" [format "%s skew %.1f ps, over %.0f ps" $clock $skew $skew_limit]
  }

  # Hold the slew to the constraints' clock-path limit
  if {[dict exists $slew_limits $clock]} {
    set limit [dict get $slew_limits $clock]
    set over 0
    foreach slew $slews {
      if {[lindex $slew 0] > $limit} {
        incr over
      }
    }
    lappend details [format "%s: clock-path slew limit %.1f ps, over at %d of %d pins" $clock $limit $over [llength $slews]]
    if {$over} {
      miss "$clock slew" [format "%s slew %.1f ps at %s, over the %.1f ps clock-path limit at %d of %d pins" \
        $clock $worst_slew $worst_slew_pin $limit $over [llength $slews]]
    }
  } else {
    lappend details "$clock: no clock-path slew limit is set in $sdc_file"
  }
}
puts ""
foreach line $details {
  puts $line
}

# Find the port registers
# The timer walks from the input ports to the first data pins and back from the output ports to the first clock pins.
# It names instances without the escapes that the DEF puts in, so the layout's names are matched with the escapes taken out.
puts ""
puts "Tracing the port registers"
set register_names {}
dict for {name clocks} $register_clocks {
  dict set register_names [string map {\\ ""} $name] $name
}
set port_registers {}
set other_clock 0
if {"core_clk" in $found_clocks} {
  set core_arrival {}
  foreach sink [dict get $sinks core_clk] {
    dict set core_arrival [lindex $sink 2] [lindex $sink 0]
  }
  foreach prefix $port_prefixes {
    set inputs [get_ports -quiet $prefix* -filter "direction == input"]
    set outputs [get_ports -quiet $prefix* -filter "direction == output"]
    if {[llength $inputs] + [llength $outputs] == 0} {
      miss "${prefix} ports" "the layout has no ${prefix}* port"
      continue
    }
    set pins {}
    if {[catch {
      if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only]
      }
      if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only]
      }
    } message]} {
      give_up "can't trace the ${prefix}* ports: $message"
    }

    # Keep the flops and macros among the pins found
    set count 0
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(SDF|DFF)} $master] && $master ni $macro_masters} {
        continue
      }
      set cell_name [get_full_name $cell]
      if {[dict exists $found $cell_name]} {
        continue
      }
      dict set found $cell_name 1
      if {![dict exists $register_names $cell_name]} {
        give_up "port register $cell_name is not among the clocked registers of the layout"
      }
      set name [dict get $register_names $cell_name]
      if {![dict exists $core_arrival $name]} {
        incr other_clock
      } elseif {![dict exists $port_registers $cell_name]} {
        dict set port_registers $cell_name [dict get $core_arrival $name]
        incr count
      }
    }
    puts "Port registers of ${prefix}*: $count"
  }
  if {$other_clock} {
    puts "Port registers on other clocks, left out: $other_clock"
  }
}

# Report the port registers' arrival
if {[dict size $port_registers] == 0} {
  miss "port registers" "no port register found on core_clk behind the [join $port_prefixes {, }] ports"
} else {
  set times [lsort -real [dict values $port_registers]]
  set count [llength $times]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "Port registers at %s in %s mode: %d, arrival min %.1f, mean %.1f, max %.1f ps" \
    $corner $mode $count $earliest $mean $latest]

  # Hold the port registers to their window at SS
  # The fast corner is reported only, because the neighbours time against the slow tree.
  if {$corner eq "SS"} {
    puts [format "Port register window at SS: %.0f to %.0f ps, mean at least %.0f ps" \
      $port_earliest $port_latest $port_mean_floor]
    set early {}
    set late {}
    dict for {name time} $port_registers {
      if {$time < $port_earliest} {
        lappend early [list $time $name]
      }
      if {$time > $port_latest} {
        lappend late [list $time $name]
      }
    }
    if {[llength $early]} {
      lassign [lindex [lsort -real -index 0 $early] 0] time name
      set text [format "%d of %d port registers arrive before %.0f ps, the earliest %s at %.1f ps" \
        [llength $early] $count $port_earliest $name $time]
      if {$time >= $window_earliest && [lsearch -exact $pending clock_port_early] >= 0} {
        puts "Listed in signoff/pending: clock_port_early: $text"
      } else {
        miss "port early" $text
      }
    }
    if {[llength $late]} {
      lassign [lindex [lsort -real -decreasing -index 0 $late] 0] time name
      miss "port late" [format "%d of %d port registers arrive after %.0f ps, the latest %s at %.1f ps" \
        [llength $late] $count $port_latest $name $time]
    }
    if {$mean < $port_mean_floor} {
      miss "port mean" [format "port registers' mean arrival %.1f ps, under %.0f ps" $mean $port_mean_floor]
    }
  } else {
    puts "Port register window not applied at $corner"
  }
}

# Give the verdict
puts ""
foreach entry $misses {
  puts "MISS: [lindex $entry 1]"
}
if {[llength $misses]} {
  puts "CLOCK FAIL: [join [lsearch -all -inline -index 0 -subindices $misses *] {, }]"
  exit 1
}
puts "CLOCK PASS"
exit 0
