# Hold ECO of release 1.2, on sign-off's parasitics
# The routed tree's ECO stage repairs hold on the flow's own extraction, which reads the tree's long
# wires (its first levels and the SRAM branches) faster than sign-off's extraction does: the same layout
# read up to 3.4 ps less hold at FF in sign-off than in the flow. This stage reads sign-off's parasitics
# of that layout, corner by corner, so that the timer gives sign-off's slack, and changes only what
# misses there: a port register under the window's floor gets a slower clock cell above it (where the
# release asks for that) or a clock buffer of its own, paths under the neighbour margin get setup
# repair, and each end under the hold margin at FF gets a hold buffer, where setup keeps its margin.
# The new cells are then legalized and routed, as in the stage before.

set ::clock_tree_built 1
set input_db 7_tree_eco.odb
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]

set hold_margin [setting HOLD_ECO_MARGIN 12.0]
set setup_margin [setting HOLD_ECO_SETUP_MARGIN 13.5]
set port_floor [setting HOLD_ECO_PORT_FLOOR 353.0]
set port_aim [setting HOLD_ECO_PORT_AIM 356.0]
set port_high [setting HOLD_ECO_PORT_HIGH 374.0]

# Read sign-off's parasitics
# ECO_SPEF_DIR holds SS.spef and FF.spef from sign-off's parasitics of the stage before.
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$tag.spef
}
read_sdc constraints/neighbour_capture.sdc
report_stage hold-eco-before
set before [cell_places]
remove_fillers
global_route -start_incremental

# Slow the clock cells above the port registers under the window's floor
# A port register a few ps under the floor is brought up by a slower size or threshold of the cell that
# drives its clock, or of the buffer ahead of that cell, which keeps the wires as they are, so that the
# parasitics read here still hold for them; a buffer of its own would add some 16 ps on a wire that they
# lack. Each such cell takes the choice that leaves the fewest port registers below it under the floor,
# with every register below it at or under the window's top and their clock slew at most 60 ps; ties
# go to the earliest latest register.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[setting HOLD_ECO_LEAF_RESIZE 0]} {
  set port_set [port_registers]
  proc registers_below {inst} {
    set pins {}
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set master [[$sink getInst] getMaster]
          set pin [[$sink getMTerm] getName]
          if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK"} {
            lappend pins [get_pins [string map {\\ ""} [[$sink getInst] getName]]/CLK]
          } elseif {[regexp {^(BUF|ICG)} [$master getName]] && $pin in {A CLK}} {
            lappend queue [$sink getInst]
          }
        }
      }
    }
    return $pins
  }
  proc below_score {pins} {
    global port_floor port_set
    set low 0
    set top -1e9
    set slew 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $port_floor && [dict exists $port_set [get_full_name [get_cells -of_objects $pin]]]} {
        incr low
      }
      set top [expr {max($top, $arrival)}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $low $top $slew]
  }
  set slow_cells {}
  foreach name [dict keys $port_set] {
    if {[get_property [get_pins $name/CLK] arrival_max_rise] >= $port_floor} {
      continue
    }
    set driver [net_driver [[[layout_inst $name] findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    dict set slow_cells [$driver getName] 1
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set above [net_driver [$input getNet]]
    if {$above ne "NULL" && [string match clk_leaf_pad* [$above getName]]} {
      dict set slow_cells [$above getName] 1
    }
  }
  set slowed 0
  foreach inst_name [dict keys $slow_cells] {
    set inst [[ord::get_db_block] findInst $inst_name]
    set pins [registers_below $inst]
    set cell [get_cells [string map {\\ ""} $inst_name]]
    set kept [get_property $cell ref_name]
    if {[regexp {^BUF} $kept]} {
      set sizes {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    } else {
      regexp {^(ICG[^_]*)_} $kept -> size
      set sizes [list ${size}_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L]
    }
    set choices {}
    foreach choice $sizes {
      foreach {from to} {{} {} _SL$ _L _SL$ _R _L$ _R} {
        set variant $choice
        if {$from ne "" && ![regsub $from $choice $to variant]} {
          continue
        }
        if {[lsearch -exact $dont_use_names $variant] < 0 && [lsearch -exact $choices $variant] < 0} {
          lappend choices $variant
        }
      }
    }
    set best [concat [list $kept] [below_score $pins]]
    foreach choice $choices {
      replace_cell $cell [get_lib_cells */$choice]
      lassign [below_score $pins] low top slew
      if {$top <= $port_high && $slew <= 60.0 && ($low < [lindex $best 1]
          || ($low == [lindex $best 1] && [lindex $best 0] ne $kept && $top < [lindex $best 2]))} {
        set best [list $choice $low $top $slew]
      }
    }
    replace_cell $cell [get_lib_cells */[lindex $best 0]]
    if {[lindex $best 0] ne $kept} {
      incr slowed
      puts [format "ECO: clock cell %s from %s to %s over %d registers; %d under the floor, latest %.1f ps" \
        $inst_name $kept [lindex $best 0] [llength $pins] [lindex $best 1] [lindex $best 2]]
    }
  }
  puts "ECO: [dict size $slow_cells] clock cells above port registers under $port_floor ps, $slowed slowed"
}

# Give a port register under the window's floor a clock buffer of its own
# Arrivals are read at SS without derates. Of a few buffer sizes, the first that brings the register to
# port_aim ps or later, and no later than port_high, is kept; where none does, it is left as it is.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set padded 0
set padded_pins {}
foreach name [dict keys [port_registers]] {
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $port_floor} {
    continue
  }
  set kept ""
  foreach cell $pad_cells {
    set buffer [pad_clock_pin $name $cell]
    set padded_arrival [get_property $pin arrival_max_rise]
    if {$padded_arrival >= $port_aim && $padded_arrival <= $port_high} {
      set kept $cell
      break
    }
    unpad_clock_pin $name $buffer
  }
  if {$kept eq ""} {
    puts [format "ECO: port register %s at %.1f ps: no buffer lands it between %.1f and %.1f ps; left" \
      $name $arrival $port_aim $port_high]
  } else {
    incr padded
    lappend padded_pins $pin
    puts [format "ECO: port register %s from %.1f to %.1f ps on %s" $name $arrival $padded_arrival $kept]
  }
}
puts "ECO: $padded port registers under $port_floor ps on a clock buffer of their own"
read_constraints
read_sdc constraints/neighbour_capture.sdc

# Repair setup where sign-off's parasitics read it under the neighbour margin
# The inputs from the neighbours' launch are the only ends near it: sign-off's parasitics read two tcp_
# input paths at 4.0 and 4.3 ps, which the flow's read at 5.9 ps. Sizing and buffering only, the logic
# kept.
set neighbour_margin [setting HOLD_ECO_NEIGHBOUR_MARGIN 7.0]
repair_timing -setup -setup_margin $neighbour_margin -skip_pin_swap
report_stage hold-eco-setup

# Pad the ends that miss the hold margin at FF
# Only ends under the margin are padded, and only to it; a buffer that would take an end's setup under
# setup_margin is not placed. HOLD_ECO_ARGS holds the repair's options for that, by tool.
# The clock buffers added above have no wires in sign-off's parasitics, and sign-off read such a
# register's clock up to 10 ps later than the timer does here: their clock pins take pad_hold ps of
# hold uncertainty over the mode's 10 ps for the repair.
set pad_hold [setting HOLD_ECO_PAD_HOLD 0]
if {$pad_hold > 0 && [llength $padded_pins]} {
  set_clock_uncertainty -hold [expr {10.0 + $pad_hold}] $padded_pins
}
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap {*}[setting HOLD_ECO_ARGS ""]

# Pad the input paths that the hold repair left
# The flow times the inputs from the neighbours' launch at its SS arrival at both corners, so at FF it
# reads their setup some 140 ps short, and the repair leaves their hold alone (fc_rx_eof to
# u_ingest.u_rx_buffer.in_frame read 8 ps of setup at FF, against over 30 ps at SS). Input paths still
# under input_margin ps of hold at FF get a buffer where every path through it keeps input_keep ps of
# setup at SS. The input margin can stand over the repair's, since legalizing and routing the stage's
# cells and sign-off's extraction of the new wires took up to 1.7 ps more from these paths.
set input_keep [setting HOLD_ECO_INPUT_KEEP 0]
set input_margin [setting HOLD_ECO_INPUT_MARGIN $hold_margin]
if {$input_keep > 0} {
  pad_input_hold_kept $input_margin $input_keep hold_input {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
}
if {$pad_hold > 0 && [llength $padded_pins]} {
  unset_clock_uncertainty -hold $padded_pins
  read_constraints
  read_sdc constraints/neighbour_capture.sdc
}
puts "ECO: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers added for a hold margin of $hold_margin ps at FF"
report_stage hold-eco-repair

# Route the changes, fill and connect
route_changes $before 8_hold_eco_drc.rpt
check_antennas
filler_placement FILLER*
global_connect
check_placement

# Report timing on the flow's extraction of the routed changes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage hold-eco
read_sdc $::env(SDC_FILE)
report_stage hold-eco-mode

# Save the changed design and its netlist
write_db $flow_dir/8_hold_eco.odb
write_def $flow_dir/8_hold_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/8_hold_eco.v
exit
