# Clock tree procedures

# Follow a clock net up through buffers to the net that fed the tree
proc tree_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Report the insertion delay at every register and macro clock pin of a clock
proc report_insertion {clock macro_pins} {
  set arrivals {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lsearch -all -inline -index 0 -subindices $arrivals *]] / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "%s: %d clock pins, insertion %.1f to %.1f ps (latest %s), mean %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] $earliest $latest $latest_pin $mean [expr {$latest - $earliest}]]
  return [list $mean $latest]
}

# Take the macros' clock pins off their nets
# The builder would otherwise put the macros on a tree of their own, clocked well before the registers.
proc take_macro_clocks {} {
  global macro_masters
  set block [ord::get_db_block]
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set clock_pin [$inst findITerm clk]
      lappend macro_clocks [list $inst [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
  puts "Took [llength $macro_clocks] macro clock pins off their nets"
  return $macro_clocks
}

# Build a chain of clock buffers from a net to a macro's clock pin, the last one beside the pin
proc hang_macro {inst source_net stages} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set pin_x [expr {[$box xMin] - $offset}]
  } else {
    set pin_x [expr {[$box xMax] + $offset}]
  }
  set pin_y [expr {min($pin_y, [[$block getCoreArea] yMax] - $offset)}]
  set source_driver [net_driver $source_net]
  set net $source_net
  set buffers {}
  foreach master $stages {
    set name clkbuf_macro_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clknet_macro_[llength [$block getNets]]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {[llength $buffers] == [llength $stages] - 1 || $source_driver eq "NULL"} {
      $buffer setLocation $pin_x $pin_y
    } else {
      $buffer setLocation {*}[$source_driver getLocation]
    }
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  $clock_pin connect $net
  return $buffers
}

# Take a chain of clock buffers out again
proc unhang_macro {inst buffers} {
  [$inst findITerm clk] disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Hang each macro's clock pin on the register tree
# The pin branches off the tree where the leaf does that clocks the flops launching the macro's inputs,
# or one level higher, through buffers of its own; of the ways below, the one whose arrival comes
# nearest 10 ps before the leaf's is kept. On the leaf itself, the macro's 25 fF pin and the wire to it made that
# leaf 30 ps late. Where no such leaf comes from the macro's own clock net without a gate between,
# the leaf of the nearest register on that net is taken.
# A ceiling, if given, bounds the arrival of the way that is kept, where some way stays under it.
proc hang_macros {macro_clocks {ceiling ""}} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach entry $macro_clocks {
    lassign $entry inst source

    # Count the leaves of the flops that drive the macro's inputs
    set leaves {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          set leaf [[$driver findITerm CLK] getNet]
          if {[tree_source $leaf] eq $source} {
            dict incr leaves $leaf
          }
          break
        }
        if {![regexp {^(BUF|HB)} $master]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    set best ""
    dict for {leaf count} $leaves {
      if {$best eq "" || $count > [dict get $leaves $best]} {
        set best $leaf
      }
    }

    # Fall back on the nearest register's leaf
    set clock_pin [$inst findITerm clk]
    lassign [$inst getLocation] macro_x macro_y
    if {$best eq ""} {
      set nearest ""
      foreach register [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
          continue
        }
        set leaf [[$register findITerm CLK] getNet]
        if {$leaf eq "NULL" || [tree_source $leaf] ne $source} {
          continue
        }
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $leaf
        }
      }
    }
    if {$best eq ""} {
      error "No register leaf for [$inst getName] on [$source getName]"
    }
    set leaf_driver [net_driver $best]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      $clock_pin connect $best
      puts "  [$inst getName]: clk on [$best getName]"
      continue
    }

    # Try each way and keep the nearest to 10 ps before the leaf's arrival
    # The balancing below can delay an early macro, but not speed up a late one.
    set target ""
    foreach iterm [$best getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set target [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        break
      }
    }
    if {$target eq ""} {
      set target [get_property [get_pins [$leaf_driver getName]/Y] arrival_max_rise]
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set ways [list [list $parent BUFx12_ASAP7_75t_SL] [list $parent BUFx24_ASAP7_75t_SL]]
    set parent_driver [net_driver $parent]
    if {$parent_driver ne "NULL" && [string match BUF* [[$parent_driver getMaster] getName]]} {
      set grandparent [[$parent_driver findITerm A] getNet]
      lappend ways [list $grandparent BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]
      lappend ways [list $grandparent BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]
    }
    # Under a ceiling, the pin may also branch off up to three levels higher, where the tree is earlier,
    # through a BUFx8, whose input loads the branches below that net little and which drives the long
    # wire to the pin's own buffer with a sharp edge.
    if {$ceiling ne "" && $parent_driver ne "NULL" && [string match BUF* [[$parent_driver getMaster] getName]]} {
      set net $grandparent
      for {set level 0} {$level < 3} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
        lappend ways [list $net BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]
      }
    }
    set chosen ""
    foreach way $ways {
      set buffers [hang_macro $inst [lindex $way 0] [lrange $way 1 end]]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      set gap [expr {abs($arrival - $target + 10.0)}]
      unhang_macro $inst $buffers
      # Under a ceiling, a way that passes it ranks after every way that doesn't, the earliest first.
      set rank $gap
      if {$ceiling ne "" && $arrival > $ceiling} {
        set rank [expr {1e6 + $arrival}]
      }
      if {$chosen eq "" || $rank < [lindex $chosen 0]} {
        set chosen [list $rank $way $arrival]
      }
    }
    lassign $chosen rank way arrival
    hang_macro $inst [lindex $way 0] [lrange $way 1 end]
    puts [format "  %s: clk from %s through %s, %.1f ps against %.1f ps at its leaf" [$inst getName] \
      [[lindex $way 0] getName] [join [lrange $way 1 end] {, }] $arrival $target]
  }
}

# Return the macros' clock pins as the timer names them
proc macro_pin_list {macro_clocks} {
  set macro_pins {}
  foreach entry $macro_clocks {
    lappend macro_pins [get_pins [[lindex $entry 0] getName]/clk]
  }
  return $macro_pins
}
