# Layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(FINISH_DEF)

# Draw the whole die at 800 pixels across
# The supply nets are left out, or the M8 and M9 straps would cover everything under them.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FINISH_PNG)
puts "Wrote $::env(FINISH_PNG)"
exit
