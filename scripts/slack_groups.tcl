# Setup misses by unit and path group

set input_db $::env(GROUPS_DB)
source flow/setup.tcl
set out_file $::env(GROUPS_REPORT)
set chain_count 3
if {[info exists ::env(GROUPS_CHAINS)]} {
  set chain_count $::env(GROUPS_CHAINS)
}

# Time the stage as the flow does
# A stage after the tree reads the built tree and the neighbours' arrival; one before it reads ideal clocks.
if {[llength [get_cells -quiet -hierarchical clkbuf_*]] || [llength [get_cells -quiet -hierarchical clk_delay*]]} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}
# Read a routed stage's global routes where it has them, else estimate from placement
if {[info exists ::env(GROUPS_GUIDE)]} {
  read_guides $::env(GROUPS_GUIDE)
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Name a point's unit and kind
proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regexp {^([a-z]+_)} $name -> prefix
    return [list "port $prefix" port]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return [list $unit sram]
  }
  return [list $unit register]
}

proc path_group {from to} {
  if {$from eq "port"} {
    return inputs
  }
  if {$to eq "port"} {
    return outputs
  }
  if {$from eq "sram"} {
    return "SRAM launch"
  }
  if {$to eq "sram"} {
    return "SRAM capture"
  }
  return "register to register"
}

# Collect every setup miss at the slow corner, one path an end
set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts "groups: [llength $ends] ends miss setup at slow"
set by_unit {}
set by_group {}
set worst_paths {}
foreach path $ends {
  set slack [get_property $path slack]
  lassign [point_kind [get_property $path startpoint]] from_unit from_kind
  lassign [point_kind [get_property $path endpoint]] to_unit to_kind
  set group [path_group $from_kind $to_kind]
  foreach {table key} [list by_unit $to_unit by_group $group] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 0.0 0.0]
    }
    lassign [dict get [set $table] $key] count worst total
    dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  dict lappend worst_paths $group [list $slack $path]
}

# Write the tables
set stream [open $out_file w]
puts $stream "Setup at slow, $clocks clocks, wires by $wires, [llength $ends] ends under 0 ps"
foreach {title table} [list "by the end's unit" $by_unit "by path group" $by_group] {
  puts $stream ""
  puts $stream [format "%-24s %8s %12s %14s" $title ends "worst (ps)" "total (ps)"]
  foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] count worst total
    puts $stream [format "%-24s %8d %12.1f %14.1f" $key $count $worst $total]
  }
}

# Write each group's worst paths as cell chains
dict for {group paths} $worst_paths {
  set paths [lsort -real -index 0 $paths]
  foreach entry [lrange $paths 0 [expr {$chain_count - 1}]] {
    lassign $entry slack path
    puts $stream ""
    puts $stream [format "%s: %.1f ps, %s to %s" $group $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    puts $stream "  [llength $cells] cells: [join [lmap cell $cells {regsub {_ASAP7_75t} $cell {}}] { }]"
  }
}
close $stream
puts "groups: wrote $out_file"
exit
