# Parasitics of a clock check case

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

# Read the layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(CLOCK_CASE_DEF)

# Extract it and write the SPEF
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CLOCK_CASE_SPEF)
puts "Wrote $::env(CLOCK_CASE_SPEF)"
exit
