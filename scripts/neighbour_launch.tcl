# Neighbour launch check
#
# Times the ports to the FC core, the TCP engine and the frame store from the neighbours' own clock
# arrival at their flops, rather than from the block's mean arrival that the port budgets of the mode
# count from. The neighbours balance their trees to 380 ps at SS; at FF the integration notes take
# 241 ps. The neighbour's clock is derated as the mode derates a clock: late for a launch in setup
# and for a capture in hold, early for a capture in setup and for a launch in hold.
#
# Every fc_, tcp_ and fs_ input must meet setup and hold from a neighbour launch at that arrival, and
# every such output setup and hold against a neighbour capture at that arrival, with the budgets and
# the zero minimum delay of the Port budgets section of the specification.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the settings
set def_file build/flow/7_eco.def
if {[info exists ::env(NEIGHBOUR_DEF)]} {
  set def_file $::env(NEIGHBOUR_DEF)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(NEIGHBOUR_FUNC_SDC)]} {
  set sdc_file $::env(NEIGHBOUR_FUNC_SDC)
}
set spef_file ""
if {[info exists ::env(NEIGHBOUR_SPEF)]} {
  set spef_file $::env(NEIGHBOUR_SPEF)
}
set corner SS
if {[info exists ::env(NEIGHBOUR_CORNER)]} {
  set corner $::env(NEIGHBOUR_CORNER)
}

# The neighbours' clock arrival at their flops by corner, in ps, and the mode's derates
set neighbour_arrival {SS 380.0 FF 241.0}
set late_derate 1.05
set early_derate 0.95

# The least slack that passes, in ps; a release may ask for a margin
set least_slack 0.0
if {[info exists ::env(NEIGHBOUR_MIN_SLACK)]} {
  set least_slack $::env(NEIGHBOUR_MIN_SLACK)
}

# The specification's budgets, in ps
set budgets {fc_ 345.0 tcp_ 280.0 fs_ 310.0}

set misses {}

# Stop at once on an input that can't be read
proc give_up {text} {
  puts "NEIGHBOUR FAIL: $text"
  exit 1
}

# Check the inputs
if {![dict exists $neighbour_arrival $corner]} {
  give_up "unknown corner '$corner', wanted SS or FF"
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

# Pin the thread count, and read one corner's Liberty and the layout
source scripts/read_corner.tcl
read_corner_layout $corner $def_file

# Read the mode's constraints with the tree built
puts "Reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "can't read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Read sign-off's parasitics, or extract the routed wires
# Neither has a fallback: a file that is missing or leaves a loaded net unannotated, or a layout that
# can't be extracted, fails the check.
if {$spef_file ne ""} {
  read_signoff_parasitics $spef_file
  set wires "sign-off parasitics $spef_file"
} else {
  puts "Extracting parasitics from the routed layout with the platform's rules"
  source $platform_dir/setRC.tcl
  if {[catch {extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    give_up "extraction failed: $message"
  }
  set wires "flow extraction"
}
puts "Parasitics: $wires"

# Time the ports from and to the neighbours' flops
# An input's budget runs from the neighbour's launch to the pin, and an output's from the pin to the
# neighbour's capture, its setup included. The minimum delay is 0 ps at every port.
set arrival [dict get $neighbour_arrival $corner]
set late [expr {$arrival * $late_derate}]
set early [expr {$arrival * $early_derate}]
puts [format "Neighbour flops clocked at %.1f ps at %s: %.2f ps late, %.2f ps early, with the mode's derates" \
  $arrival $corner $late $early]
set groups {}
dict for {prefix budget} $budgets {
  set inputs [get_ports $prefix* -filter "direction == input"]
  set outputs [get_ports $prefix* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    give_up "no $prefix inputs or outputs in the layout"
  }
  set_input_delay -clock core_clk -max [expr {$budget + $late}] $inputs
  set_input_delay -clock core_clk -min [expr {0.0 + $early}] $inputs
  set_output_delay -clock core_clk -max [expr {$budget - $early}] $outputs
  set_output_delay -clock core_clk -min [expr {0.0 - $late}] $outputs
  dict set groups $prefix [list $inputs $outputs]
}

# Find the worst path of each interface, direction and check
proc worst_paths {direction ports delay} {
  if {$direction eq "input"} {
    return [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e6 -sort_by_slack]
  }
  return [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1e6 -sort_by_slack]
}

puts ""
puts [format "%-8s %-5s %-7s %-6s %9s %9s %9s  %s" corner ports way check "worst ps" endpoints under "worst path"]
set reports {}
dict for {prefix ports} $groups {
  foreach {direction group} [list input [lindex $ports 0] output [lindex $ports 1]] {
    foreach {delay check} {max setup min hold} {
      set paths [worst_paths $direction $group $delay]
      if {[llength $paths] == 0} {
        lappend misses "$prefix $direction $check unconstrained"
        puts [format "%-8s %-5s %-7s %-6s %9s" $corner $prefix $direction $check "no paths"]
        continue
      }
      set worst [lindex $paths 0]
      set slack [get_property $worst slack]
      if {![string is double -strict $slack]} {
        lappend misses "$prefix $direction $check unread"
        puts [format "%-8s %-5s %-7s %-6s %9s" $corner $prefix $direction $check "unread slack"]
        continue
      }
      set negative 0
      foreach path $paths {
        if {[get_property $path slack] < $least_slack} {
          incr negative
        }
      }
      set from [get_full_name [get_property $worst startpoint]]
      set to [get_full_name [get_property $worst endpoint]]
      puts [format "%-8s %-5s %-7s %-6s %9.1f %9d %9d  %s to %s" $corner $prefix $direction $check $slack \
        [llength $paths] $negative $from $to]
      if {$slack < $least_slack} {
        lappend misses [format "%s %s %s %.1f ps" $prefix $direction $check $slack]
      }
      lappend reports [list $prefix $direction $check $delay $from $to]
    }
  }
}

# Return the port or the pin of that name
proc port_or_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# Print the worst path of each interface in full
foreach report $reports {
  lassign $report prefix direction check delay from to
  puts ""
  puts "Worst $check path of the $prefix ${direction}s at $corner"
  report_checks -path_delay $delay -from [port_or_pin $from] -to [port_or_pin $to] \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
}

puts ""
puts "Read: $def_file, $sdc_file with the neighbours' arrival, the $corner Liberty, $wires; least slack $least_slack ps"
if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS: $miss"
  }
  puts "NEIGHBOUR FAIL: [join $misses {, }]"
  exit 1
}
puts "NEIGHBOUR PASS"
exit 0
