# Hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Read one corner's Liberty, so that the timing view holds that corner alone
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $flow_dir/$::env(VIEW_DB)

# Read the constraints without the driving cells
# A driving cell at the clock port would be counted into every arc of the view.
set stream [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $stream] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend lines $line
  }
}
close $stream
set sdc_copy $view_dir/wels_rte_$corner.sdc
set stream [open $sdc_copy w]
puts $stream [join $lines \n]
close $stream
set ::clock_tree_built 1
source $sdc_copy
set_propagated_clock [all_clocks]

# Extract, then write the parasitics and the timing view
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/wels_rte_$corner.spef
write_timing_model -library_name wels_rte_$corner $view_dir/wels_rte_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/wels_rte.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/wels_rte.v
}
puts "views: wrote the $corner views to $view_dir"
exit
