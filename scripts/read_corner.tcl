# Layout readers of the timing checks
#
# Each run reads one corner alone, because with several corners loaded the fast view was seen to take
# slow delays. The caller gives the corner (SS or FF), the DEF, and a proc give_up that stops the run
# with the check's verdict.

# Pin the thread count, then read one corner's Liberty and a routed layout
proc read_corner_layout {corner def_file} {
  set threads 4
  if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
  }
  set_thread_count $threads

  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform_dir/lib/NLDM
  set lef_dir $platform_dir/lef
  set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

  puts "Reading the $corner Liberty"
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        give_up "no single $group $vt $corner library in $lib_dir"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }

  puts "Reading $def_file"
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  if {[catch {read_def $def_file} message]} {
    give_up "can't read $def_file: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    give_up "$def_file holds no design"
  }
}

# Read sign-off's parasitics of the layout
# Any warning from the reader, and any driver of a loaded net left with no parasitics or with them only
# in part, fails the run, because the timer would otherwise take those nets as having no wire.
proc read_signoff_parasitics {spef_file} {
  if {![file readable $spef_file]} {
    give_up "can't read sign-off parasitics $spef_file"
  }
  puts "Reading sign-off parasitics $spef_file"
  if {[catch {tee -variable reader_log [list read_spef $spef_file]} message]} {
    give_up "can't read sign-off parasitics $spef_file: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]*\].*$} $reader_log]

  # Count the drivers that the file leaves bare
  if {[catch {tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}} message]} {
    give_up "can't report the annotation of $spef_file: $message"
  }
  set counts {}
  set listed {bare {} partial {}}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section bare
      dict set counts bare $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ +(\S+)$} $line -> name] && $section ne ""} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      give_up "can't read the annotation report of $spef_file: '$line'"
    }
  }
  if {[dict size $counts] != 2 || [llength [dict get $listed bare]] != [dict get $counts bare]
      || [llength [dict get $listed partial]] != [dict get $counts partial]} {
    give_up "can't read the annotation report of $spef_file: [string trim $annotation]"
  }
  set partial [dict get $counts partial]

  # Set aside the bare drivers of nets with no load
  # Unused inputs and SRAM outputs have no wire to extract, and sign-off writes no net for them.
  set loaded {}
  set unloaded 0
  foreach name [dict get $listed bare] {
    set driver [get_ports -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $driver] == 1 && [llength $net] == 1
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  puts "Sign-off parasitics: [llength $warnings] warnings from the reader, [llength $loaded] loaded drivers\
    unannotated, $partial partially, $unloaded drivers of unloaded nets bare"

  if {[llength $warnings] + [llength $loaded] + $partial > 0} {
    set text "sign-off parasitics $spef_file: [llength $warnings] warnings from the reader"
    if {[llength $warnings]} {
      append text " (the first: [lindex $warnings 0])"
    }
    append text ", [llength $loaded] loaded drivers unannotated and $partial partially"
    set examples [concat $loaded [dict get $listed partial]]
    if {[llength $examples]} {
      append text " (such as [lindex $examples 0])"
    }
    give_up $text
  }
}
