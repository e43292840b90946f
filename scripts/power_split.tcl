# Power split

set split_corner TT
if {[info exists ::env(SPLIT_CORNER)]} {
  set split_corner $::env(SPLIT_CORNER)
}
foreach name {SPLIT_DEF SPLIT_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "SPLIT FAIL: $name is not set to a readable file"
    exit 1
  }
}
proc give_up {text} {
  puts "SPLIT FAIL: $text"
  exit 1
}

source scripts/read_corner.tcl
read_corner_layout $split_corner $::env(SPLIT_DEF)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The functional mode's constraints with the tree built: clocks, loads and drivers
# SPLIT_SDC names a grade's functional constraints; without it, the 1.45 GHz grade's are read.
set ::clock_tree_built 1
set split_sdc constraints/func.sdc
if {[info exists ::env(SPLIT_SDC)] && $::env(SPLIT_SDC) ne ""} {
  set split_sdc $::env(SPLIT_SDC)
}
puts "Reading $split_sdc"
read_sdc $split_sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPLIT_SPEF)] && $::env(SPLIT_SPEF) ne ""} {
  puts "Reading $::env(SPLIT_SPEF)"
  read_spef $::env(SPLIT_SPEF)
  set wires "parasitics of $::env(SPLIT_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layers {M3 M4}
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Annotate the workload's activity
# The file sets one entry a pin, {transitions per second, share of time high}, keyed by the pin's name
# with dots for hierarchy; only those lines are read, and each pin gets them per core clock period.
namespace eval ::so {}
puts "Reading the activity of $::env(SPLIT_ACTIVITY)"
set stream [open $::env(SPLIT_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
if {![array exists ::so::activity]} {
  give_up "$::env(SPLIT_ACTIVITY) names no pin"
}
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate * $period_s}] -duty $duty -clock core_clk
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -activity [expr {$rate * $period_s}] -duty $duty -clock core_clk
  }
}
puts [format "Activity: %d of %d pins from the workload (%.1f%%), the rest (buffers, inverters, new cells) propagated" $annotated $pins \
  [expr {100.0 * $annotated / $pins}]]

# Class of a cell
proc tree_class {name master} {
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {[regexp {^(clk_pad|clk_leaf_pad|clk_late|clk_delay)} $name]} {
    return "delay buffers"
  }
  if {[string match clkbuf_macro* $name]} {
    return "macro branches"
  }
  return "builder buffers"
}
proc logic_class {name master} {
  if {[regexp {^(hold)} $name]} {
    return "hold buffers"
  }
  if {[regexp {^(rebuffer|split)} $name]} {
    return "setup buffers"
  }
  if {[regexp {^(input|output|port_buffer)} $name]} {
    return "port buffers"
  }
  return "other logic"
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Capacitance of a load pin, from its Liberty port, in fF
proc pin_cap {pin} {
  global port_caps
  set lib_pin [get_property $pin lib_pin_name]
  set cell [get_property [$pin instance] ref_name]
  set key $cell/$lib_pin
  if {![dict exists $port_caps $key]} {
    set cap 0.0
    foreach lib_port [get_lib_pins -quiet */$key] {
      set cap [get_property $lib_port capacitance]
      break
    }
    dict set port_caps $key $cap
  }
  return [dict get $port_caps $key]
}
set port_caps {}

# Sum each class
set totals {}
set counts {}
set leakage_vt {}
set scene [sta::cmd_scene]
proc add {class what value} {
  global totals
  dict set totals $class $what [expr {[dict exists $totals $class $what] ? [dict get $totals $class $what] + $value : $value}]
}
set sink_pins 0.0
set tree_pins 0.0
set tree_wires 0.0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clocked 0
  set output ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set output $pin
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {[string match fakeram* $cell]} {
    set class "macros"
  } elseif {$clocked && ![dict exists $registers $name]} {
    set class [tree_class $name $cell]
  } elseif {[dict exists $registers $name]} {
    set class "registers"
  } else {
    set class [logic_class $name $cell]
  }
  dict incr counts $class
  add $class internal $internal
  add $class leakage $leakage
  if {[regexp {_(R|L|SL)$} $cell -> vt]} {
    dict set leakage_vt $vt [expr {[dict exists $leakage_vt $vt] ? [dict get $leakage_vt $vt] + $leakage : $leakage}]
  }
  if {$class in {"clock gates" "delay buffers" "macro branches" "builder buffers"} && $output ne ""} {
    # Split the output net's switching power by capacitance
    set net [$output net]
    if {$net ne "NULL"} {
      set sink_cap 0.0
      set pin_iter [$net pin_iterator]
      while {[$pin_iter has_next]} {
        set load [$pin_iter next]
        if {[get_property $load direction] ne "input"} {
          continue
        }
        if {![regexp {^(BUF|INV|ICG)} [get_property [$load instance] ref_name]]} {
          set sink_cap [expr {$sink_cap + [pin_cap $load] * 1e-15}]
        }
      }
      $pin_iter finish
      set pin_cap [$net pin_capacitance $scene max]
      set total_cap [$net capacitance $scene max]
      if {$total_cap > 0} {
        set wire_share [expr {max(0.0, $total_cap - $pin_cap) / $total_cap}]
        set sink_share [expr {$sink_cap / $total_cap}]
        set tree_wires [expr {$tree_wires + $switching * $wire_share}]
        set sink_pins [expr {$sink_pins + $switching * $sink_share}]
        set tree_pins [expr {$tree_pins + $switching * (1.0 - $wire_share - $sink_share)}]
      }
    }
  } else {
    add $class switching $switching
  }
}

# Print the table in mW
proc mw {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}
puts ""
puts "Power at $split_corner on $::env(SPLIT_DEF), $wires"
set rows {}
set tree_total 0.0
foreach class {"builder buffers" "delay buffers" "macro branches" "clock gates"} {
  if {![dict exists $totals $class]} {
    continue
  }
  set own [expr {[dict get $totals $class internal] + [dict get $totals $class leakage]}]
  set tree_total [expr {$tree_total + $own}]
  lappend rows [list tree $class [dict get $counts $class] $own]
}
lappend rows [list tree "wires (switching)" - $tree_wires]
lappend rows [list tree "sink pins (switching)" - $sink_pins]
lappend rows [list tree "tree pins (switching)" - $tree_pins]
set tree_total [expr {$tree_total + $tree_wires + $sink_pins + $tree_pins}]
set logic_total 0.0
foreach class {"registers" "hold buffers" "setup buffers" "port buffers" "other logic" "macros"} {
  if {![dict exists $totals $class]} {
    continue
  }
  set sum [expr {[dict get $totals $class internal] + [dict get $totals $class switching] + [dict get $totals $class leakage]}]
  if {$class ne "macros"} {
    set logic_total [expr {$logic_total + $sum}]
  }
  lappend rows [list logic $class [dict get $counts $class] $sum]
}
set out ""
if {[info exists ::env(SPLIT_OUT)]} {
  set out [open $::env(SPLIT_OUT) w]
  puts $out "part\tclass\tcells\tmW"
}
foreach row $rows {
  lassign $row part class count watts
  puts [format "%-6s %-24s %7s %8s mW" $part $class $count [mw $watts]]
  if {$out ne ""} {
    puts $out [join [list $part $class $count [mw $watts]] \t]
  }
}
puts [format "%-6s %-24s %7s %8s mW" total "clock tree" - [mw $tree_total]]
puts [format "%-6s %-24s %7s %8s mW" total "logic without macros" - [mw $logic_total]]
puts [format "%-6s %-24s %7s %8s mW" total "macros (Liberty only)" - [mw [expr {[dict get $totals macros internal] + [dict get $totals macros switching] + [dict get $totals macros leakage]}]]]
foreach vt {R L SL} {
  if {[dict exists $leakage_vt $vt]} {
    puts [format "leakage %-4s %8s mW" $vt [mw [dict get $leakage_vt $vt]]]
  }
}
if {$out ne ""} {
  puts $out [join [list total "clock tree" - [mw $tree_total]] \t]
  puts $out [join [list total "logic without macros" - [mw $logic_total]] \t]
  foreach vt {R L SL} {
    if {[dict exists $leakage_vt $vt]} {
      puts $out [join [list leakage $vt - [mw [dict get $leakage_vt $vt]]] \t]
    }
  }
  close $out
}
puts "SPLIT DONE"
exit
