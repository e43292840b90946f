# Engineering change

set ::clock_tree_built 1
set input_db 6_route.odb
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]

# Read the sign-off parasitics, or extract them
# ECO_SPEF_DIR names a folder with slow.spef and fast.spef from the sign-off run.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage eco-before

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edit and repair
# ECO_EDITS names a script of hand edits, which runs ahead of the repair.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  puts "Sourcing $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
}

# Delay the port registers that the routed wires show early
# The tree was balanced on estimated wires, which put some leaves up to 16 ps later than routing
# does, so a port register below its window gets a buffer of its own ahead of its clock pin. Such a
# buffer adds 20 to 24 ps, and up to 30 ps behind a clock gate, whose routed net it changes. The
# window and the mean are held a few ps inside the specification's, because sign-off's extraction
# reads a port register from 2 ps earlier to 5 ps later. Times are read at the slow corner without
# derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set port_low 352.0
set port_mean 363.0
set port_cap 375.0
set pad_delay 24.0
set gated_pad_delay 30.0
set arrivals {}
set port_set {}
foreach name [dict keys [port_registers]] {
  dict set port_set [string map {\\ ""} $name] 1
  lappend arrivals [list [get_property [get_pins $name/CLK] arrival_max_rise] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set total [tcl::mathop::+ {*}[lsearch -all -inline -index 0 -subindices $arrivals *]]
set padded 0

# Take the earliest first, until every one is in the window and the mean is above its floor
# Where the register's clock net drives flops alone and every one of them has room, the whole net is
# delayed at its driver, which leaves the routed net as it is. Otherwise the register gets a buffer
# of its own.
set net_pads {}
set sink_pads {}
foreach entry $arrivals {
  lassign $entry arrival name
  set mean [expr {$total / [llength $arrivals]}]
  if {$arrival >= $port_low && $mean >= $port_mean} {
    break
  }
  set inst [$block findInst [string map {\\ ""} $name]]
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $net_pads [$net getName]] || [dict exists $sink_pads [$inst getName]]} {
    continue
  }
  set latest 0.0
  set ports_on_net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [[$iterm getInst] getName]
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set latest 1e9
      break
    }
    set pin [get_pins $sink/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    if {[dict exists $port_set [string map {\\ ""} $sink]]} {
      incr ports_on_net
    }
  }
  if {$latest + $pad_delay <= $port_cap} {
    dict set net_pads [$net getName] 1
    set total [expr {$total + $ports_on_net * $pad_delay}]
    incr padded $ports_on_net
    continue
  }
  set delay [expr {[string match ICG* [[[net_driver $net] getMaster] getName]] ? $gated_pad_delay : $pad_delay}]
  if {$arrival + $delay > $port_cap} {
    continue
  }
  dict set sink_pads [$inst getName] [$net getName]
  set total [expr {$total + $delay}]
  incr padded
}

# Put the buffers in
dict for {net_name unused} $net_pads {
  set driver [net_driver [$block findNet $net_name]]
  set master [[$driver getMaster] getName]
  set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  lassign [$driver getLocation] x y
  insert_buffer -net [get_nets [[[$driver findITerm $pin] getNet] getName]] \
    -load_pins [get_pins [$driver getName]/$pin] \
    -buffer_cell BUFx4_ASAP7_75t_SL -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clk_pad -net_name clk_pad_net
}
dict for {inst_name net_name} $sink_pads {
  lassign [[$block findInst $inst_name] getLocation] x y
  insert_buffer -net [get_nets $net_name] -load_pins [get_pins $inst_name/CLK] \
    -buffer_cell BUFx2_ASAP7_75t_SL \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_pad -net_name clk_pad_net
}
puts "ECO: [dict size $net_pads] clock nets delayed at their driver, [dict size $sink_pads] port registers on their own"
set low 0
foreach entry $arrivals {
  lassign $entry arrival name
  set inst [$block findInst [string map {\\ ""} $name]]
  if {$arrival < $port_low && ![dict exists $sink_pads [$inst getName]]
      && ![dict exists $net_pads [[[$inst findITerm CLK] getNet] getName]]} {
    incr low
  }
}
puts [format "ECO: %d port registers delayed, mean arrival about %.1f ps, %d left below %.0f ps" $padded \
  [expr {$total / [llength $arrivals]}] $low $port_low]
read_constraints
repair_design -slew_margin 20 -cap_margin 20

# Repair the scan enable's tree on the routed wires
repair_scan_trees
read_constraints
repair_timing -hold -hold_margin 8
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8

# Buffer every input port again where a repair left logic on its net
# The timing repair at global route can move a gate onto a port's net, and the top expects a
# buffer at every switching port. Clock ports, the test ports under case analysis and unread
# inputs are skipped, as the port buffering skipped them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk reg_clk scan_en test_mode}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  puts "Buffering input port [$bterm getName] again, [llength $loads] loads"
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
    -buffer_name port_buffer -net_name port_net
}

# Legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] new or resized cells"

# Take the wires off every net whose pins changed or moved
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
puts "ECO: [dict size $touched] nets to route again"

# Route the touched nets and fill
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/7_eco_drc.rpt -verbose 1
check_antennas
filler_placement FILLER*
global_connect
check_placement

# Report timing on extracted wires, from the neighbours' arrival and then as the mode's constraints alone
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
read_sdc $::env(SDC_FILE)
report_stage eco-mode

# Save the changed design and its netlist
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/7_eco.v
exit
