# Wels-RTE release 1.2: a new clock tree, routing and ECO stage on release 1.1's placement
# The delay that brings the registers to the neighbours' 380 ps arrival is carried by one chain of
# buffers at the tree's root, where every sink shares it, in place of release 1.1's buffers low in the
# tree. The RTL, synthesis, floorplan, pins, power grid and placement are those of release 1.1.
include = ["signoff/wels_rte.limits.toml", "signoff/wels_rte.common.toml", "signoff/wels_rte.modes.toml"]
name = "wels_rte-1.2"
design = "design.json"
patience = 3

# The layout's last stage; the hold ECO reads sign-off's parasitics of the stage before it
[vars]
layout = "8_hold_eco"

[files]
synth = "build/synth/wels_rte.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# A drop-in for release 1.1 at the top
[frozen]
start = "build/flow/8_eco.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "release 1.2 builds a new clock tree, routing and repair on release 1.1's placement; the logic, the ports, their pin shapes and order and the outline stay those of release 1.1, so the top takes it in place of release 1.1"

# Power at TT on the workload, and the clock tree's share of it
[[goal]]
figure = "power_mw"
max = 150.5

[[goal]]
figure = "clock_power_mw"
max = 16.5

# Fewer placed cells than release 1.1 (113,180)
[[goal]]
figure = "placed_cells"
max = 113179

# Setup and hold margins no smaller than release 1.1's
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0125

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0105

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0105

# Skew over every sink
[[goal]]
figure = "clock_skew_ns"
max = 0.060
