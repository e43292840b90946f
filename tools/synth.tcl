# Wels-RTE synthesis

set top wels_rte
set out_dir build/synth
if {[info exists env(SYNTH_DIR)]} {
    set out_dir $env(SYNTH_DIR)
}
file mkdir $out_dir
set_thread_count 8

# Read the SS Liberty of the approved Vts, macros last
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read LEF for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells off the approved list
# Scan flops are also barred because the scan step swaps them in, and DFFHQx4 and DFFLQx4 have no scan twin.
set stream [open build/cells/dont_use.txt]
set barred [string trim [read $stream]]
close $stream
set_dont_use [concat $barred {SDF* DFFHQx4_* DFFLQx4_*}]
puts "synth: barred [llength $barred] cells of the list and the scan-unfriendly flops"

# Read the RTL, listed after the script name or in RTL_FILES
set rtl_files $argv
if {![llength $rtl_files] && [info exists env(RTL_FILES)]} {
    set rtl_files $env(RTL_FILES)
}
if {![llength $rtl_files]} {
    error "synth: give the RTL files of design.json after the script name or in RTL_FILES"
}
puts "synth: [llength $rtl_files] RTL files"
read_rtl -top $top {*}$rtl_files

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n reg_rst_n}

# Keep modules for the count
# Logic is still optimized across module borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# Gate clocks and tie each constant output apart
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Keep multiplexers on registers whose enable comes from an input port
# A gate's enable setup and its early clock leave too little of the cycle after a port's budget.
set_clock_gating -except {u_tx_merge u_ingest/u_fs_writer u_hole_scoreboard/ack_*}
set_tie_cells -per_port

# Read the functional constraints: the grade's file in SYNTH_SDC, else the 1.45 GHz grade's
set sdc_file constraints/func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
}
puts "synth: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Set clock latency to zero, because the port budgets count from the registers' clock, not from the clock port.
set_clock_latency 0 [all_clocks]

# Synthesize
synthesize -effort high -stages $out_dir/hints
report_results

# Write the netlist and the equivalence hints
# The hints folder also holds the inner stages, so eqcheck needs only that folder.
write_netlist -flat -paths $out_dir/$top.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Count cells by unit, from the kept module paths in the cell names
foreach column {cells registers gates macros area} {
    set $column [dict create total 0]
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    dict incr cells $unit
    dict incr cells total
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr registers $unit
        dict incr registers total
    }
    if {[string match ICG* $master]} {
        dict incr gates $unit
        dict incr gates total
    }
    if {[get_property $cell is_macro]} {
        dict incr macros $unit
        dict incr macros total
    }
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    dict set area total [expr {[dict get $area total] + [get_property $cell area]}]
}

# Write the reports
set stream [open $out_dir/cells_by_module.txt w]
puts $stream [format "%-20s %8s %10s %12s %7s %12s" unit cells registers "clock gates" macros "area (um2)"]
foreach unit [concat [lsort [lsearch -all -inline -exact -not [dict keys $cells] total]] total] {
    set row [list $unit]
    foreach column {cells registers gates macros} {
        lappend row [expr {[dict exists [set $column] $unit] ? [dict get [set $column] $unit] : 0}]
    }
    lappend row [dict get $area $unit]
    puts $stream [format "%-20s %8d %10d %12d %7d %12.1f" {*}$row]
}
puts $stream ""
close $stream
report_cell_usage >> $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

puts [format "synth: %d cells, %d registers, %d clock gates, %d macros" \
    [dict get $cells total] [dict get $registers total] [dict get $gates total] [dict get $macros total]]
report_worst_slack
puts "synth: wrote $out_dir/$top.v and the reports beside it"
