# Timing view check

set side $::env(CHECK_SIDE)
set corner [string toupper $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set out_dir $::env(CHECK_DIR)
set table_file $out_dir/flat_${mode}_[string tolower $corner].txt
file mkdir $out_dir
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Tolerance in ps, and the ports without a data path
set tolerance 2.0
set skipped_ports {core_clk reg_clk scan_en test_mode}

proc give_up {text} {
  puts "VIEWS FAIL: $text"
  exit 1
}

if {$side ni {flat model}} {
  give_up "unknown side '$side', wanted flat or model"
}
if {![file readable $sdc_file]} {
  give_up "can't read $sdc_file"
}

# Read the routed block with its SPEF
if {$side eq "flat"} {
  file delete $table_file
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
}

# Read the model in a small top whose ports go straight to the block's pins
if {$side eq "model"} {
  foreach file [list $::env(CHECK_LIB) $::env(CHECK_NETLIST) $table_file] {
    if {![file readable $file]} {
      give_up "can't read $file"
    }
  }
  read_liberty $::env(CHECK_LIB)

  set stream [open $::env(CHECK_NETLIST)]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    give_up "no ports in $::env(CHECK_NETLIST)"
  }
  set top $out_dir/top_${mode}_[string tolower $corner].v
  set stream [open $top w]
  puts $stream "module wels_rte_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  set connections [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}]
  puts $stream "  wels_rte u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design wels_rte_top
}
puts "check_views: $side side, $mode at $corner"

# Read the timer settings that the models were written with
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
  if {![file readable $::env(VIEW_SETTINGS)]} {
    give_up "can't read $::env(VIEW_SETTINGS)"
  }
  puts "check_views: reading $::env(VIEW_SETTINGS)"
  source $::env(VIEW_SETTINGS)
}

# Keep the period, clocks, loads, case analysis and derates of the view SDC
# Port delays are replaced by zero on each port's own clock below, since the model's arcs count
# from the clock port. Exceptions are dropped, so a port path into the other clock is timed as a
# plain synchronous path on both sides. The model has no SRAM cells for their own derate to match.
set stream [open $sdc_file]
set sdc_lines [split [read $stream] \n]
close $stream
set kept {}
set in_period 0
foreach line $sdc_lines {
  if {[regexp {^if \{!\[info exists core_period_ps\]\} \{$} $line]} {
    set in_period 1
  }
  if {$in_period || [regexp {^set core_period_ps } $line]} {
    lappend kept $line
    if {$line eq "\}"} {
      set in_period 0
    }
    continue
  }
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_timing_derate) } $line]} {
    if {$side eq "model" && [string match "*get_lib_cells*" $line]} {
      continue
    }
    lappend kept $line
  }
}
set constraints $out_dir/${side}_${mode}_[string tolower $corner].sdc
set stream [open $constraints w]
puts $stream [join $kept \n]
close $stream
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "check_views: [llength $kept] constraints kept from $sdc_file"

# Leave out the ports that an exception of the SDC starts or ends at
# The model keeps such a bound in its own way or drops the port's arcs, as it does for scan_in
# under the functional mode's set_max_delay.
set excepted {}
foreach line $sdc_lines {
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
    foreach {match patterns} [regexp -all -inline {\-(?:from|to) \[get_ports \{?([^\]\}]+)\}?\]} $line] {
      foreach port [get_ports $patterns] {
        lappend excepted [get_full_name $port]
      }
    }
  }
}
set excepted [lsort -unique $excepted]
lappend skipped_ports {*}$excepted
puts "check_views: [llength $excepted] ports left out for an exception: [join [lrange $excepted 0 5]][expr {[llength $excepted] > 6 ? " ..." : ""}]"

# Give every port a delay of zero on its own clock
proc port_clock {name} {
  if {[string match cfg_* $name] || $name eq "reg_rst_n"} {
    return reg_clk
  }
  return core_clk
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped_ports || $name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [port_clock $name] $port
    lappend inputs $name
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock [port_clock $name] $port
    lappend outputs $name
  }
}
puts "check_views: [llength $inputs] inputs and [llength $outputs] outputs"

# Time each port's worst setup and hold path
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set results {}
foreach name $inputs {
  foreach {delay check} {max setup min hold} {
    set slack [worst_slack [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1]]
    dict set results "$name $check" $slack
  }
}
foreach name $outputs {
  foreach {delay check} {max late min early} {
    set slack [worst_slack [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1]]
    dict set results "$name $check" $slack
  }
}

# Count the port paths through an SRAM, and write the flat side's table
# The count tells whether the model's arcs rest on the SRAMs' typical-only timing.
if {$side eq "flat"} {
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
  set sram_paths [concat \
    [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max -group_path_count 10] \
    [find_timing_paths -from $macros -to [all_outputs] -path_delay min_max -group_path_count 10]]
  puts "check_views: [llength $macros] SRAMs, [llength $sram_paths] port paths through them"
  set stream [open $table_file w]
  dict for {key slack} $results {
    puts $stream "$key [expr {$slack eq "" ? "none" : $slack}]"
  }
  close $stream
  puts "check_views: wrote [dict size $results] slacks to $table_file"
  exit 0
}

# Compare the model's slacks with the flat block's
set stream [open $table_file]
set flat {}
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 3} {
    give_up "unparsed line in $table_file: $line"
  }
  lassign $line name check slack
  dict set flat "$name $check" $slack
}
close $stream
set misses 0
set compared {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $results]]] {
  set expected [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
  set found [expr {[dict exists $results $key] ? [dict get $results $key] : "missing"}]
  if {$found eq ""} {
    set found none
  }
  if {$expected eq "none" && $found eq "none"} {
    continue
  }
  if {![string is double -strict $expected] || ![string is double -strict $found]} {
    puts "MISS: $key flat $expected, model $found"
    incr misses
    continue
  }
  set difference [expr {$found - $expected}]
  lappend compared [list $key $expected $found $difference]
  if {abs($difference) > $tolerance} {
    puts [format "MISS: %s slack flat %.2f ps, model %.2f ps, off by %.2f ps" $key $expected $found $difference]
    incr misses
  }
}
if {![llength $compared]} {
  give_up "no port path compared"
}

# Show the largest differences
set ranked [lsort -real -decreasing -index 0 [lmap row $compared {list [expr {abs([lindex $row 3])}] {*}$row}]]
foreach row [lrange $ranked 0 4] {
  lassign $row size key expected found difference
  puts [format "check_views: %-28s flat %9.2f ps, model %9.2f ps, off by %6.2f ps" $key $expected $found $difference]
}
puts "check_views: [llength $compared] port slacks compared"
if {$misses} {
  puts "VIEWS FAIL: $misses port slacks differ by more than $tolerance ps"
  exit 1
}
puts "VIEWS PASS"
exit 0
