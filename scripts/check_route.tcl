# Routed layout gate

set ::clock_tree_built 1
set input_db $::env(CHECK_DB)
source flow/setup.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set misses 0

# Read the pending list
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

proc miss {key text} {
  global misses pending
  if {[lsearch -exact $pending $key] >= 0} {
    puts "check_route: listed in signoff/pending: $key: $text"
  } else {
    puts "check_route: MISS $key: $text"
    incr misses
  }
}

# Take the router's last violation count from its log
set log $::env(CHECK_ROUTE_LOG)
if {![file exists $log]} {
  error "check_route: no router log $log"
}
set stream [open $log]
set violations ""
foreach line [split [read $stream] \n] {
  regexp {Number of violations = ([0-9]+)} $line -> violations
}
close $stream
if {$violations eq ""} {
  error "check_route: the router log holds no violation count"
}
puts "check_route: router violations $violations"
if {$violations > 0} {
  miss flow_router_drc "$violations router violations"
}

# Count signal nets without wires
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "check_route: unrouted [$net getName]"
    }
  }
}
puts "check_route: unrouted signal nets $unrouted"
if {$unrouted > 0} {
  miss flow_unrouted "$unrouted signal nets have no wire"
}

# Check placement and both supplies
if {[catch {check_placement -verbose} message]} {
  miss flow_placement $message
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    miss flow_grid "$supply: $message"
  }
}

# Compare the worst slack of each check with zero
foreach {corner delay key} {slow max flow_setup_slack fast min flow_hold_slack} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "check_route: no timing path at $corner"
  }
  puts [format "check_route: worst %s slack at %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
  if {$worst < 0} {
    miss $key [format "%.1f ps at %s" $worst $corner]
  }
}

if {$misses > 0} {
  puts "check_route: FAIL, $misses misses not listed in signoff/pending"
  exit 1
}
puts "check_route: PASS"
exit 0
