# Wels-RTE release 1.4: the 1.5 GHz grade, a core period of 666 ps at SS
# One straight flow from its own synthesis: floorplan, pins and power grid of release 1.2, placement,
# the tree with its delay at the root, routing and the ECO stages. The port budgets, the neighbours'
# 380 ps arrival, the register clock and scan shift are those of the 1.45 GHz grade.
include = ["signoff/wels_rte.limits.toml", "signoff/wels_rte.common.toml"]
name = "wels_rte-1.4"
design = "design.json"
patience = 3

# The layout's last stage; the hold ECO reads sign-off's parasitics of the stage before it
[vars]
layout = "8_hold_eco"
flow = "build/flow"

[files]
synth = "build/synth/wels_rte.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# Modes at 666 ps
[[mode]]
name = "func"
sdc = ["constraints/func_1_3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A drop-in for release 1.3 at the top
# The start holds the die, rows and pins of release 1.3's layout, which scripts/top_reference.py wrote.
[frozen]
start = "reference/release_1_3/wels_rte_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out afresh from its own synthesis of the repaired RTL, so its logic and placement differ; the ports, their pin shapes and order and the outline stay those of release 1.3, so the top takes it in place of release 1.3"

# The grade's period
[[goal]]
figure = "period_ns"
max = 0.666

# Setup in hand at SS, hold as release 1.2's
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0105

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0105

# Release 1.2's energy a cycle at the faster clock (149.4 mW x 690 / 666)
[[goal]]
figure = "power_mw"
max = 154.8

# Skew over every sink
[[goal]]
figure = "clock_skew_ns"
max = 0.060
