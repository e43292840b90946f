# Wels-RTE release 1.1: the engineering change on release 1.0's routed layout
# The ECO times the fc_, tcp_ and fs_ inputs from the neighbours' launch at 380 ps and closes them by
# sizing, buffering and clocking capture registers later within the port registers' window. The RTL,
# the constraints and the flow up to release 1.0's layout are those of release 1.0.
include = ["signoff/wels_rte.limits.toml", "signoff/wels_rte.common.toml", "signoff/wels_rte.modes.toml"]
name = "wels_rte-eco"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wels_rte.v"
def = "build/flow/8_eco.def"
gds = "build/flow/8_eco.gds"

# What the ECO keeps of release 1.0's routed layout
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO only sizes, buffers and clones cells and clocks registers later, on the routed layout of release 1.0; ports, pin shapes and order and the outline stay, the clock tree gains buffers ahead of some capture registers, and new and resized cells are legalized in place"

# Setup and hold margins no smaller than release 1.0's (sign-off run 7)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.01249

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0105

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0105

# The change stays small
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 1000
