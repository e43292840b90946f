# Hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
file mkdir $view_dir

# Pin the thread count
set threads 4
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Write both netlists and the abstract
if {$step eq "abstract"} {
  read_db $flow_dir/$::env(VIEW_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  puts "views: writing the timing netlist"
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/wels_rte.v
  puts "views: writing the netlist with supplies, fill and taps"
  write_verilog -include_pwr_gnd $view_dir/wels_rte_lvs.v

  puts "views: writing the abstract"
  set raw_lef $view_dir/wels_rte_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Collect the supply straps on M8 and M9
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        dict lappend straps [$net getName] [list $layer \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[dict size $straps] != 2} {
    puts "views: FAIL: straps on M8 and M9 found for [dict keys $straps], wanted VDD and VSS"
    exit 1
  }
  dict for {net boxes} $straps {
    puts "views: $net has [llength $boxes] straps on M8 and M9"
  }

  # Rewrite the supply pins and the obstructions
  # The writer gives only the M9 straps as supply pins and blocks every used layer over the
  # whole die, M8 and M9 included, which would keep the top's grid off the block. The supply
  # pins get every M8 and M9 strap instead, and only M1 to M7 stay blocked.
  set stream [open $raw_lef]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set section ""
  set keep_layer 1
  foreach line $lines {
    if {$section eq "" && [regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $straps $pin]} {
      set section $pin
      set use [expr {[[$block findNet $pin] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
      lappend kept $line "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
      foreach layer {M8 M9} {
        lappend kept "      LAYER $layer ;"
        foreach box [dict get $straps $pin] {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer eq $layer} {
            lappend kept [format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
          }
        }
      }
      lappend kept "    END"
      continue
    }
    if {$section eq "" && [string trim $line] eq "OBS"} {
      set section OBS
      lappend kept $line
      continue
    }
    if {$section eq "OBS"} {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set keep_layer [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
      }
      if {[string trim $line] eq "END"} {
        set section ""
        set keep_layer 1
      }
      if {$keep_layer} {
        lappend kept $line
      }
      continue
    }
    if {$section ne ""} {
      if {[string trim $line] eq "END $section"} {
        lappend kept $line
        set section ""
      }
      continue
    }
    lappend kept $line
  }
  set stream [open $view_dir/wels_rte.lef w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  file delete $raw_lef
  puts "views: wrote $view_dir/wels_rte.lef"
  exit
}

# Read one corner's Liberty
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output.
set corner [string toupper $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $flow_dir/$::env(VIEW_DB)

# Extract the corner's parasitics, or read them back
# The platform's rules hold one process corner, so every corner gets the same wires, as at
# sign-off. The timer sees an extraction only through write_spef and read_spef.
set spef $view_dir/wels_rte_[string tolower $corner].spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}
if {![file exists $spef]} {
  puts "views: extracting the $corner parasitics"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the mode's constraints
# The view SDC has no set_driving_cell, because the model would count the clock port's driver
# into every arc.
set ::clock_tree_built 1
puts "views: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

# Read the timer settings of the views
# The model and the view check read the same settings, so that both time the block alike.
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
  puts "views: reading $::env(VIEW_SETTINGS)"
  source $::env(VIEW_SETTINGS)
}

# Write the timing model
set name wels_rte_${mode}_[string tolower $corner]
write_timing_model -library_name $name $view_dir/$name.lib
puts "views: wrote $view_dir/$name.lib"
exit
