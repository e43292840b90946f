# Layout setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set site asap7sc7p5t

# Pin the thread count
set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Read both corners' Liberty
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Read the design
if {[info exists input_db]} {
  puts "Reading $flow_dir/$input_db"
  read_db $flow_dir/$input_db
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  puts "Reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design wels_rte
}

# Read the constraints
# Once the tree is built, the repair also times the inputs from the neighbours' own clock arrival.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(NEIGHBOUR_SDC)]} {
    read_sdc $::env(NEIGHBOUR_SDC)
  }
}
puts "Reading $::env(SDC_FILE)"
read_constraints

# Set layer and wire parasitics
# M8 and M9 get the extraction rules' resistance, which the platform leaves out, and M7's capacitance.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M3 M4}

# Bar unapproved cells
set dont_use_file build/cells/dont_use.txt
if {[info exists ::env(DONT_USE_FILE)]} {
  set dont_use_file $::env(DONT_USE_FILE)
}
set dont_use_stream [open $dont_use_file]
set dont_use_names [string trim [read $dont_use_stream]]
close $dont_use_stream
set_dont_use [get_lib_cells -quiet $dont_use_names]
puts "Barred [llength $dont_use_names] cells from $dont_use_file"

# Apply a release's own settings of the place-and-route tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  puts "Reading $::env(PNR_SETTINGS)"
  source $::env(PNR_SETTINGS)
}

# Report slack and utilization
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {corner delay} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    set total [total_negative_slack -$delay -corner $corner]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "%s: worst %s slack at %s %.1f ps (%s), total negative %.1f ps" \
      $stage $check $corner $worst $endpoint $total]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts [format "%s: %d instances, utilization %.1f%% (cells, taps and macros over the core)" \
    $stage [llength [$block getInsts]] [expr {100.0 * $area / $core_area}]]
}

# Return the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the registers on paths from and to the neighbours' ports
# The neighbours time flop to flop against the top's clock arrival, so these registers are held to it.
proc port_registers {} {
  set registers {}
  foreach port [get_ports {fc_* tcp_* fs_*}] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return $registers
}
