# Hold buffer split

set corner FF
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
}
set path_count 2000
if {[info exists ::env(HOLD_PATHS)]} {
  set path_count $::env(HOLD_PATHS)
}
proc give_up {text} {
  puts "HOLD SPLIT FAIL: $text"
  exit 1
}
if {![info exists ::env(HOLD_DEF)] || ![file readable $::env(HOLD_DEF)]} {
  give_up "HOLD_DEF is not set to a readable file"
}
source scripts/read_corner.tcl
read_corner_layout $corner $::env(HOLD_DEF)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set wires "parasitics of $::env(HOLD_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  if {[catch {extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules}]} {
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M3 M4}
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  } else {
    set wires "the flow's extraction"
  }
}
puts "Hold buffers of $::env(HOLD_DEF) at $corner, $wires"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    return register
  }
  return logic
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow each chain of hold buffers
set chains {}
set seen {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [dict exists $seen [$inst getName]]} {
    continue
  }
  # Back to the head of the chain and the cell that drives it
  set head $inst
  set net [[$head findITerm A] getNet]
  set source logic
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      set source [expr {[llength [$net getBTerms]] ? "input port" : "undriven"}]
      break
    }
    set driver_inst [$driver getInst]
    if {[is_buffer $driver_inst]} {
      set head $driver_inst
      set net [[$head findITerm A] getNet]
      continue
    }
    set source [kind_of $driver_inst]
    break
  }
  # Forward from the head over every buffer of the tree that it drives
  set ends {}
  set count 0
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    dict set seen [$buffer getName] 1
    if {[string match hold* [$buffer getName]]} {
      incr count
    }
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        set kind [kind_of $load]
        if {$kind eq "register"} {
          set kind "register [[$iterm getMTerm] getName]"
        }
        dict set ends $kind 1
      }
    }
    if {[llength [$out getBTerms]]} {
      dict set ends "output port" 1
    }
  }
  incr buffers $count
  set key "$source -> [join [lsort [dict keys $ends]] {, }]"
  dict incr chains $key $count
}
puts [format "%d hold buffers in chains, by what the chains join:" $buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $chains] {
  puts [format "  %-40s %6d" $key $count]
}

# The worst hold paths: the share of the capture clock path below the common point
# A clock path is walked up from a sink to the port, through the tree's buffers and gates.
proc clock_ancestors {inst} {
  set list {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    lappend list $driver_inst
    set net "NULL"
    foreach pin {A CLK} {
      set input [$driver_inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $list
}
proc output_arrival {inst} {
  set name [$inst getName]
  set pin [get_pins -quiet [string map {\\ {}} $name]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  return [get_property $pin arrival_max_rise]
}
set paths [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -slack_max 1e6]
set rows {}
set below_sum 0.0
set pad_sum 0.0
set pads_seen 0
set read 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set launch [$block findInst [get_full_name [get_cells -of_objects $start]]]
  set capture [$block findInst [get_full_name [get_cells -of_objects $end]]]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    continue
  }
  set up_launch [clock_ancestors $launch]
  set up_capture [clock_ancestors $capture]
  set common ""
  foreach inst $up_capture {
    if {$inst in $up_launch} {
      set common $inst
      break
    }
  }
  if {$common eq ""} {
    continue
  }
  set capture_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
  if {[llength $capture_pin] == 0} {
    continue
  }
  set below [expr {[get_property $capture_pin arrival_max_rise] - [output_arrival $common]}]
  set pad_delay 0.0
  set pads 0
  foreach inst $up_capture {
    if {$inst eq $common} {
      break
    }
    if {[regexp {^(clk_pad|clk_late|clk_delay)} [$inst getName]]} {
      incr pads
      set input [get_pins -quiet [string map {\\ {}} [$inst getName]]/A]
      set pad_delay [expr {$pad_delay + [output_arrival $inst] - [get_property $input arrival_max_rise]}]
    }
  }
  incr read
  set below_sum [expr {$below_sum + $below}]
  set pad_sum [expr {$pad_sum + $pad_delay}]
  if {$pads} {
    incr pads_seen
  }
  if {$read <= 10} {
    puts [format "  slack %6.1f ps  %s -> %s: capture clock %.1f ps below the common point, %d delay buffers there (%.1f ps)" \
      [get_property $path slack] [get_full_name $start] [get_full_name $end] $below $pads $pad_delay]
  }
}
if {$read == 0} {
  give_up "no register-to-register hold path was read"
}
puts [format "Worst %d register-to-register hold endpoints at %s: capture clock on average %.1f ps below the common point, %.1f ps of it in delay buffers; %d of them have delay buffers there" \
  $read $corner [expr {$below_sum / $read}] [expr {$pad_sum / $read}] $pads_seen]
puts "HOLD SPLIT DONE"
exit
