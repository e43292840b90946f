# Power grid

set input_db 1_floorplan.odb
source flow/setup.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# M5 is the only layer that crosses the macros' horizontal M4 supply pins, so its straps run over
# the macros as well. They come every 2.7 um, because a rail reaches M5 only through single-cut
# stacks, and the large clock buffers beside the macros dropped 15 mV there at twice the pitch.
# M7 carries each cell's current up to 25 um to the nearest M8 bundle of its rail, so its straps
# come every 5.4 um. They stay 0.544 um wide, because the deck allows M7 0.64 um at most.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0

# Lay the top's straps
# Each rail has a 16 um pad every 50 um on M9, VSS pads and VDD pads on a staggered 25 um grid.
# Under each pad the rail runs as a bundle of four straps on M8 and on M9, because the layers'
# maximum width is 2 um. Bundle centres from the core's lower-left corner: VSS at 14.2 um and
# VDD at 39.2 um in x, VSS at 11.84 um and VDD at 36.84 um in y, each every 50 um.
set bundle_straps {-6 -2 2 6}
foreach {net x_centre y_centre} {VSS 14.2 11.84 VDD 39.2 36.84} {
  foreach shift $bundle_straps {
    add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 50 -offset [expr {$y_centre + $shift}] -nets $net
    add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 50 -offset [expr {$x_centre + $shift}] -nets $net
  }
}

# Connect the layers
# The cut pitches keep the via arrays above M6 within the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check each rail
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the stage
write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
exit
