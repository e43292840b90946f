#!/usr/bin/env tclsh
# Approved cell list

set usage "usage: tclsh scripts/cell_list.tcl list | report NETLIST.v"
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $root build cells]
set slvt_limit 32.0

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell_list: FLOW_HOME is not set"
    exit 2
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set vt_names {L LVT R RVT SL SLVT}

set command [lindex $argv 0]
if {!($command eq "list" && [llength $argv] == 1) && !($command eq "report" && [llength $argv] == 2)} {
    puts stderr $usage
    exit 2
}

# Gives the reason a library cell is barred, or an empty string if it is approved.
proc barred_because {cell inputs} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $cell -> function drive vt]} {
        return "name not understood"
    }
    if {[string index $drive 0] eq "p"} {
        return "drive below x1"
    }
    if {$function in {FA HA MAJ MAJI}} {
        return "adder or majority cell"
    }
    # AO and OA are the AOI and OAI stacks with an output inverter, so the rule covers them.
    if {[regexp {^(AO|OA|A2O|O2A)} $function] && $inputs > 4} {
        return "compound gate of $inputs inputs"
    }
    if {$vt eq "SL" && $function ni {INV CKINVDC BUF NAND2 NOR2}} {
        return "SLVT other than inverter, buffer, NAND2 or NOR2"
    }
    return ""
}

# Read the Liberty cells and their input counts
set libraries {}
foreach {tag vt} $vt_names {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        if {![llength $found]} {
            puts stderr "cell_list: no SS Liberty for $family $vt under $platform"
            exit 2
        }
        lappend libraries {*}$found
    }
}
set inputs [dict create]
foreach library [lsort $libraries] {
    set channel [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set cell ""
    set pin ""
    foreach {line key value} [regexp -all -line -inline {^\s*(cell|pin|direction)\s*[(:]\s*([^);\s]+)} $text] {
        switch $key {
            cell {
                set cell $value
                set pin ""
                dict set inputs $cell 0
            }
            pin {
                set pin $value
            }
            direction {
                if {$value eq "input" && $pin ne ""} {
                    dict incr inputs $cell
                }
                set pin ""
            }
        }
    }
}
puts "cell_list: [dict size $inputs] cells in [llength $libraries] Liberty files (SS, LVT RVT SLVT)"

# Read physical-only cells and macros from LEF
set physical [dict create]
set macros [dict create]
foreach {tag vt} $vt_names {
    lappend lefs {*}[glob -nocomplain [file join $platform lef asap7sc7p5t_28_${tag}_1x_*.lef]]
}
lappend lefs {*}[glob -nocomplain [file join $platform lef fakeram*.lef]]
foreach lef $lefs {
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    foreach {line macro class} [regexp -all -line -inline {^MACRO\s+(\S+)(?:\n(?!END).*)*?\n\s*CLASS\s+([^;]+);} $text] {
        set class [string trim $class]
        if {[regexp {^(CORE (SPACER|WELLTAP|TIEHIGH|TIELOW)|ENDCAP)} $class]} {
            dict set physical $macro $class
        } elseif {[string match BLOCK* $class]} {
            dict set macros $macro $class
        }
    }
}
puts "cell_list: [dict size $physical] physical-only cells and [dict size $macros] macros in [llength $lefs] LEF files"

# Sort every cell into approved or barred
set approved {}
set barred [dict create]
foreach cell [lsort [dict keys [dict merge $inputs $physical]]] {
    if {[dict exists $physical $cell]} {
        lappend approved $cell
        continue
    }
    set reason [barred_because $cell [dict get $inputs $cell]]
    if {$reason eq ""} {
        lappend approved $cell
    } else {
        dict set barred $cell $reason
    }
}

if {$command eq "list"} {
    file mkdir $out_dir
    set channel [open [file join $out_dir approved.txt] w]
    puts $channel [join $approved \n]
    close $channel
    set channel [open [file join $out_dir dont_use.txt] w]
    puts $channel [join [dict keys $barred] \n]
    close $channel

    # Summarize the barred cells by reason
    set by_reason [dict create]
    dict for {cell reason} $barred {
        regsub {of [0-9]+ inputs} $reason {of more than four inputs} reason
        dict incr by_reason $reason
    }
    dict for {reason count} $by_reason {
        puts [format "  %-52s %4d" $reason $count]
    }
    puts "cell_list: [llength $approved] approved, [dict size $barred] barred"
    puts "cell_list: wrote [file join $out_dir approved.txt] and [file join $out_dir dont_use.txt]"
    exit 0
}

# Read the netlist
set netlist [lindex $argv 1]
if {![file readable $netlist]} {
    puts stderr "cell_list: cannot read $netlist"
    exit 2
}
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text "" text
regsub -all {\mendmodule\M} $text {;endmodule;} text

# Count instances by master in each module
set uses [dict create]
set roles [dict create]
set module ""
set identifier {\\\S+|[A-Za-z_][A-Za-z0-9_$]*}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp "^module\\s+($identifier)" $statement -> name]} {
        set module [string trimleft $name \\]
        dict set uses $module [dict create]
        continue
    }
    if {$module eq "" || [regexp {^(endmodule|input|output|inout|wire|reg|assign|supply0|supply1|tri|wand|wor|parameter|localparam|`)} $statement]} {
        continue
    }
    if {[regexp "^($identifier)\\s*(?:#\\s*\\(.*?\\)\\s*)?($identifier)\\s*(?:\\\[\[^\\\]\]*\\\]\\s*)?\\(" $statement -> master instance]} {
        dict update uses $module counts {
            dict incr counts [string trimleft $master \\]
        }
    }
    # Note the buffers that the layout put in by their names: delay buffers in the clock tree and hold buffers
    if {[info exists instance]} {
        set bare [string trimleft $instance \\]
        if {[regexp {^(clk_pad|clk_leaf_pad|clk_late|clk_delay)} $bare]} {
            dict incr roles "$module delay"
        } elseif {[string match hold* $bare]} {
            dict incr roles "$module hold"
        }
        unset instance
    }
}
if {![dict size $uses]} {
    puts stderr "cell_list: no module in $netlist"
    exit 2
}

# Find the top, the one module that no other instantiates
set tops [dict keys $uses]
dict for {module counts} $uses {
    foreach master [dict keys $counts] {
        set tops [lsearch -all -inline -exact -not $tops $master]
    }
}
if {[llength $tops] != 1} {
    puts stderr "cell_list: expected one top module in $netlist, found: $tops"
    exit 2
}
set top [lindex $tops 0]

# Flatten the counts down from the top
proc flatten {module factor} {
    global uses leaves
    dict for {master count} [dict get $uses $module] {
        if {[dict exists $uses $master]} {
            flatten $master [expr {$factor * $count}]
        } else {
            dict incr leaves $master [expr {$factor * $count}]
        }
    }
}
set leaves [dict create]
flatten $top 1
puts "cell_list: $netlist, top $top, [dict size $leaves] masters"

# Sort the instances into standard, physical, macro and outside the list
set standard [dict create]
set physical_used [dict create]
set macros_used [dict create]
set outside [dict create]
set by_vt [dict create LVT 0 RVT 0 SLVT 0]
set counted 0
set outside_total 0
foreach master [lsort [dict keys $leaves]] {
    set count [dict get $leaves $master]
    if {[dict exists $macros $master]} {
        dict set macros_used $master $count
        continue
    }
    if {[dict exists $physical $master]} {
        dict set physical_used $master $count
        continue
    }
    if {$master in $approved} {
        dict set standard $master $count
    } else {
        set reason "not in the read libraries"
        if {[dict exists $barred $master]} {
            set reason [dict get $barred $master]
        }
        dict set outside $master [list $count $reason]
        incr outside_total $count
    }
    set vt other
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag]} {
        set vt [expr {[dict exists $vt_names $tag] ? [dict get $vt_names $tag] : $tag}]
    }
    dict incr by_vt $vt $count
    incr counted $count
}

proc share {count total} {
    if {$total == 0} {
        return "  -  "
    }
    return [format "%5.1f%%" [expr {100.0 * $count / $total}]]
}

# Print instances by cell and by Vt
puts "\nStandard cells by cell (share of $counted logic instances)"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $standard] {
    puts [format "  %-32s %8d %s" $master $count [share $count $counted]]
}
puts "\nStandard cells by Vt"
dict for {vt count} $by_vt {
    puts [format "  %-32s %8d %s" $vt $count [share $count $counted]]
}
foreach {title used} [list "Macros" $macros_used "Physical-only cells (not in the shares)" $physical_used] {
    puts "\n$title"
    if {![dict size $used]} {
        puts "  none"
    }
    dict for {master count} $used {
        puts [format "  %-32s %8d" $master $count]
    }
}
if {[dict size $outside]} {
    puts "\nOutside the approved list"
    dict for {master entry} $outside {
        lassign $entry count reason
        puts [format "  %-32s %8d %s  %s" $master $count [share $count $counted] $reason]
    }
}

# Count the delay and hold buffers of the top; CELLS_DELAY_MAX and CELLS_HOLD_MAX bound them
set role_misses {}
foreach {role title limit_name} {delay "delay buffers in the clock tree (clk_pad*, clk_leaf_pad*, clk_late*, clk_delay*)" CELLS_DELAY_MAX
    hold "hold buffers (hold*)" CELLS_HOLD_MAX} {
    set count [expr {[dict exists $roles "$top $role"] ? [dict get $roles "$top $role"] : 0}]
    set bound ""
    if {[info exists ::env($limit_name)]} {
        set bound ", at most $::env($limit_name)"
        if {$count > $::env($limit_name)} {
            lappend role_misses "$count $title, over $::env($limit_name)"
        }
    }
    puts [format "\n%s: %d%s" [string totitle $title 0 0] $count $bound]
}

# Judge the list and the SLVT share
set slvt [dict get $by_vt SLVT]
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
set verdict [format "%d of %d logic instances outside the approved list, SLVT %.1f%% (limit %.0f%%)" \
    $outside_total $counted $slvt_share $slvt_limit]
puts ""
if {$outside_total || $slvt_share > $slvt_limit || !$counted} {
    puts "FAIL: $verdict"
    exit 1
}
if {[llength $role_misses]} {
    puts "FAIL: $verdict; [join $role_misses {; }]"
    exit 1
}
puts "PASS: $verdict"
exit 0
