# Floorplan and scan check

set def_file build/flow/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set chain_file build/flow/scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}
set misses 0
set checks 0

# Count and print a miss
proc miss {text} {
  global misses
  incr misses
  puts "MISS: $text"
}

# Count and print a pass
proc pass {text} {
  global checks
  incr checks
  puts "ok: $text"
}

# Read a flow setting from a script
proc setting {file pattern} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line -- $pattern $text -> value]} {
    error "No setting '$pattern' in $file"
  }
  return $value
}

# Read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline_file flow/outline.tcl
if {[info exists ::env(OUTLINE_FILE)]} {
  set outline_file $::env(OUTLINE_FILE)
}
source $outline_file
set halo [setting flow/floorplan.tcl {^set halo ([0-9.]+)}]
puts "Checking $def_file against $outline_file, halo $halo um"

# Check the outline
puts "Checking the outline"
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set same 1
foreach value $die_box frozen $outline_die {
  if {abs($value - $frozen) > 0.001} {
    set same 0
  }
}
if {$same} {
  pass "die $die_box as frozen"
} else {
  miss "die $die_box differs from the frozen $outline_die"
}
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($ratio - 1.5) <= 0.005} {
  pass [format "die is %.3f:1, a 3:2 rectangle" $ratio]
} else {
  miss [format "die is %.3f:1, not 3:2" $ratio]
}
lassign $outline_core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start [expr {($outline_cell_area + $outline_macro_area) / $core_area}]
if {abs($start - 0.62) <= 0.01} {
  pass [format "starting utilization %.1f%% (62%% wanted)" [expr {100 * $start}]]
} else {
  miss [format "starting utilization %.1f%%, not 62%%" [expr {100 * $start}]]
}
set rows [$block getRows]
if {[llength $rows] == 0} {
  miss "no rows"
} else {
  set row_x0 1e12
  set row_y0 1e12
  set row_x1 -1e12
  set row_y1 -1e12
  foreach row $rows {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin] / double($dbu))}]
    set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
    set row_x1 [expr {max($row_x1, [$box xMax] / double($dbu))}]
    set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
  }
  if {$row_x0 < $core_x0 - 0.001 || $row_y0 < $core_y0 - 0.001 || $row_x1 > $core_x1 + 0.001 || $row_y1 > $core_y1 + 0.001} {
    miss [format "rows reach (%.3f %.3f %.3f %.3f), outside the frozen core %s" $row_x0 $row_y0 $row_x1 $row_y1 $outline_core]
  } else {
    pass "rows lie within the frozen core"
  }
}

# Sum the placed area
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
puts [format "Placed: %.1f um2 of cells and taps, %.1f um2 of macros, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {abs($macro_area - $outline_macro_area) <= 1.0} {
  pass "macro area [format %.1f $macro_area] um2 as sized"
} else {
  miss "macro area [format %.1f $macro_area] um2, sized for $outline_macro_area"
}

# Check the keep-outs around the macros
puts "Checking the keep-outs"
set margin [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      if {$intruders < 10} {
        miss "[$inst getName] lies within $halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of the [llength $macros] macros"
} elseif {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells within the keep-outs"
}

# Check the pin sides by prefix
puts "Checking the pin sides"
set middle [expr {($die_x0 + $die_x1) / 2}]
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {!$placed} {
    miss "$name is not placed"
    incr wrong
    continue
  }
  incr pins
  set edges {}
  if {abs($x - $die_x0) < 0.5} { lappend edges west }
  if {abs($x - $die_x1) < 0.5} { lappend edges east }
  if {abs($y - $die_y0) < 0.5} { lappend edges south }
  if {abs($y - $die_y1) < 0.5} { lappend edges north }
  set half [expr {$x < $middle ? "west" : "east"}]
  switch -glob $name {
    fc_* { set wanted west }
    tcp_* { set wanted east }
    fs_aw* - fs_w* - fs_b* { set wanted "south west" }
    fs_ar* - fs_r* { set wanted "south east" }
    cfg_* - scan_* - test_mode - core_rst_n - reg_rst_n - reg_clk - core_clk { set wanted north }
    default { set wanted unknown }
  }
  set good [expr {[lindex $wanted 0] in $edges}]
  if {[llength $wanted] == 2 && $half ne [lindex $wanted 1]} {
    set good 0
  }
  if {$name eq "core_clk" && abs($x - $middle) > 1.0} {
    miss [format "core_clk sits %.2f um from the centre of the north edge" [expr {$x - $middle}]]
    incr wrong
  }
  if {![regexp {^M[4-7]$} $layer]} {
    miss "$name is on $layer, not M4 to M7"
    incr wrong
  }
  if {!$good} {
    miss [format "%s at (%.2f, %.2f) on the %s edge, wanted %s" $name $x $y \
      [expr {[llength $edges] ? [join $edges /] : "no"}] [expr {$wanted eq "unknown" ? "a known interface" : $wanted}]]
    incr wrong
  }
}
if {$wrong == 0} {
  pass "$pins pins on their interface edges, core_clk at the north centre"
}

# Check the macros' places and orientations
puts "Checking the macros"
set banks {}
set others {}
foreach macro $macros {
  set box [$macro getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$macro getOrient] [$macro getName]]
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $entry
  } else {
    dict set others [[$macro getMaster] getName] $entry
  }
}
set columns {}
foreach bank [lsort -integer -index 0 $banks] {
  dict lappend columns [lindex $bank 0] $bank
}
if {[llength $banks] != 16 || [dict size $columns] != 8} {
  miss "[llength $banks] index banks in [dict size $columns] columns, wanted 16 in 8"
} else {
  set index 0
  set previous ""
  set good 1
  set core_top [expr {round($core_y1 * $dbu)}]
  dict for {x column} $columns {
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[llength $column] != 2} {
      miss "column $index holds [llength $column] banks"
      set good 0
    }
    foreach bank $column {
      if {[lindex $bank 4] ne $wanted} {
        miss "[lindex $bank 5] is [lindex $bank 4], wanted $wanted in column $index"
        set good 0
      }
    }
    set top [tcl::mathfunc::max {*}[lmap bank $column {lindex $bank 3}]]
    if {$top != $core_top} {
      miss "column $index ends [expr {($core_top - $top) / double($dbu)}] um below the core's north edge"
      set good 0
    }
    set left [lindex $column 0 0]
    if {$previous ne "" && $index % 2 == 1 && $left - $previous < 2 * $halo * $dbu} {
      miss "the channel before column $index is [expr {($left - $previous) / double($dbu)}] um wide"
      set good 0
    }
    set previous [lindex $column 0 2]
    incr index
  }
  set array_x1 $previous
  if {$good} {
    pass "16 banks in four facing column pairs, left columns MY, flush with the north edge"
  }
  foreach {master wanted} {fakeram7_64x256 R0 fakeram_256x64 MY} {
    if {![dict exists $others $master]} {
      miss "no $master"
      continue
    }
    lassign [dict get $others $master] x0 y0 x1 y1 orient name
    if {$x0 < $array_x1 || $orient ne $wanted} {
      miss "$name at x [expr {$x0 / double($dbu)}] $orient, wanted east of the array and $wanted"
    } else {
      pass "$name east of the array, $orient"
    }
  }
}

# Trace the port that clocks a pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$driver getInst] findITerm $pin]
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

# Find the next cell of a chain behind a net, through repair buffers and inverters
proc chain_successor {net scan_out} {
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {[$scan_out getNet] eq $net} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Trace the scan chains from scan_in to scan_out
puts "Checking the scan chains"
set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || $scan_out eq "NULL"} {
    miss "scan_in\[$chain\] or scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set changes 0
  set clock ""
  set last ""
  set latch 0
  set ended 0
  while {1} {
    set next [chain_successor $net $scan_out]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      set latch 1
      continue
    }
    set this_clock [clock_source [$inst findITerm CLK]]
    if {$clock ne "" && $this_clock ne $clock} {
      incr changes
      if {!$latch} {
        miss "chain $chain passes from $clock to $this_clock at [$inst getName] without a lockup latch"
      }
    }
    set latch 0
    set clock $this_clock
    set last $inst
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    miss "chain $chain stops after $flops flops without reaching scan_out\[$chain\]"
  }
  if {$changes > 1} {
    miss "chain $chain changes clock $changes times"
  }
  if {$last ne "" && [string match *sync* [$last getName]]} {
    miss "chain $chain ends on the synchronizer [$last getName]"
  }
  lappend lengths $flops
  incr seen $flops
}
set scan_flops 0
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set source ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set next NULL
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
          set next [[$driver getInst] findITerm A]
          set next [$next getNet]
        }
      }
      set net $next
    }
    if {$source ne "scan_en"} {
      if {$unenabled < 5} {
        miss "[$inst getName] SE is not driven from scan_en"
      }
      incr unenabled
    }
  }
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest <= 1 && $seen == $scan_flops && $seen > 0} {
    pass "16 chains of $shortest to $longest flops hold all $scan_flops scan flops"
  } else {
    miss "chains of $shortest to $longest flops hold $seen of $scan_flops scan flops"
  }
}
if {$unenabled == 0 && $scan_flops > 0} {
  pass "every scan flop and clock gate takes SE from scan_en"
}
if {[file exists $chain_file]} {
  set stream [open $chain_file]
  set listed [regexp -all -line {^chain } [read $stream]]
  close $stream
  if {$listed == 16} {
    pass "$chain_file lists 16 chains"
  } else {
    miss "$chain_file lists $listed chains"
  }
} else {
  miss "no chain list $chain_file"
}

# List the metal layers of a routed wire
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Check the routing layers
puts "Checking the routing layers"
set layer_settings [list \
  [setting flow/setup.tcl {set_routing_layers -signal M\d-(M\d)}] \
  [setting flow/setup.tcl {set_routing_layers .*-clock M\d-(M\d)}] \
  [setting flow/route.tcl {-top_routing_layer (M\d)}]]
if {[lsearch -regexp $layer_settings {M[89]}] < 0} {
  pass "the flow routes signals and clocks up to [lindex $layer_settings 0] only"
} else {
  miss "the flow's routing layers reach [join $layer_settings {, }]"
}
set supply_layers {}
foreach net [$block getNets] {
  set special [llength [$net getSWires]]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL"} {
          dict set supply_layers [$net getName] [[$sbox getTechLayer] getName] 1
        }
      }
    }
  } elseif {$special} {
    miss "signal net [$net getName] has special wiring"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach layer [wire_layers $wire] {
      if {$layer in {M8 M9 Pad}} {
        miss "signal net [$net getName] is routed on $layer"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    miss "$supply has no grid"
    continue
  }
  set layers [dict keys [dict get $supply_layers $supply]]
  if {"M8" in $layers && "M9" in $layers} {
    pass "$supply straps on [join [lsort $layers] { }]"
  } else {
    miss "$supply straps on [join [lsort $layers] { }], without M8 and M9"
  }
}

puts "Floorplan check: $checks passed, $misses missed"
if {$misses > 0} {
  exit 1
}
exit 0
