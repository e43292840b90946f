# Scan insertion

namespace eval scan {
  variable chains 16
  variable lockup_master DLLx1_ASAP7_75t_R
}

# Return the net of a port, making one if the port is unconnected
proc scan::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the port that clocks a pin, through clock gates, buffers and inverters
proc scan::clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return unknown
}

# Return true where a flop's D pin comes straight from a flop of another clock
proc scan::first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set clock [scan::clock_source [$inst findITerm CLK]]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {[regexp {^(DFF|SDF)} [[$source getMaster] getName]] && $clock_pin ne "NULL" &&
          [scan::clock_source $clock_pin] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# Delete tie cells whose output no longer drives anything
proc scan::remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Swap the plain flops for scan flops and put the clock gates' test enables on scan_en
# DFFHQN and SDFH both have only QN, so the swap keeps every register's polarity. Flops with an
# asynchronous reset and every synchronizer stay plain: ASAP7 has no scan flop with a reset, and a
# synchronizer in a chain would start a crossing that no constraint covers.
proc scan::swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan::port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr kept $master
      }
      continue
    }
    if {[string match *sync* $name]} {
      dict incr kept "$master (synchronizer)"
      continue
    }
    set scan_master SDFHx${drive}_ASAP7_75t_$vt
    if {[lsearch -exact $::dont_use_names $scan_master] >= 0} {
      set scan_master SDFHx${drive}_ASAP7_75t_R
    }
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "Scan: swapped $swapped flops for SDFH"
  dict for {master count} $kept {
    puts "Scan: kept $count $master"
  }

  # Drive every clock gate's test enable from scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
  puts "Scan: $gates clock gates tested from scan_en, [scan::remove_idle_ties] idle tie cells removed"
}

# Stitch the chains by location
# Flops are ordered along vertical stripes, down one and up the next, register clock first, and the
# order is cut into equal chains. Only one chain can then change clock, and it gets a lockup latch
# that holds the last register-clock bit over the core clock's edge.
proc scan::stitch_chains {list_file} {
  variable chains
  variable lockup_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set stripes [expr {2 * $chains}]
  set stripe_width [expr {double([$core xMax] - [$core xMin]) / $stripes}]

  # Sort the scan flops by clock and stripe
  set flops {}
  set clocks {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan::clock_source [$inst findITerm CLK]]
    if {$clock ni {reg_clk core_clk}} {
      error "Scan flop [$inst getName] is clocked from $clock"
    }
    dict incr clocks $clock
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $stripe_width))}]
    set along [expr {$stripe % 2 ? $y : -$y}]
    lappend flops [list [expr {$clock eq "reg_clk" ? 0 : 1}] $stripe $along $inst $clock]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  puts "Scan: $count flops, [dict get $clocks core_clk] on core_clk, [dict get $clocks reg_clk] on reg_clk"

  # Cut the order into chains that differ by one flop at most
  set stream [open $list_file w]
  puts $stream "# Each chain line gives its ports and flop count, then each cell in shift order with its master"
  puts $stream "# and clock, named as in the netlist. Every SDFH inverts the shifted bit (its only output is QN),"
  puts $stream "# and the lockup latch does not."
  set start 0
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer's first stage off the chain's end
    set last [lindex $members end 3]
    if {$length > 1 && [scan::first_stage $last]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # Connect scan_in, each flop and scan_out in turn
    set cells {}
    set previous [scan::port_net "scan_in\[$chain\]"]
    set previous_clock ""
    foreach member $members {
      lassign $member - - - inst clock
      if {$previous_clock eq "reg_clk" && $clock eq "core_clk"} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
        set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $previous_clock_net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}$previous_location
        $latch setPlacementStatus PLACED
        lappend cells [list [$latch getName] $lockup_master reg_clk]
        set previous $latch_net
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        $output connect $previous
      }
      set previous_clock $clock
      set previous_clock_net [[$inst findITerm CLK] getNet]
      set previous_location [$inst getLocation]
      lappend cells [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length flops"
    foreach cell $cells {
      puts $stream "  [join $cell { }]"
    }
  }
  close $stream
  puts "Scan: $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}] flops,\
    $latches lockup latches, [scan::remove_idle_ties] idle tie cells removed, list in $list_file"
}
