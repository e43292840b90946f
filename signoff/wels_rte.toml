include = "signoff/wels_rte.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wels_rte.v"
def = "build/flow/6_route.def"
gds = "build/flow/wels_rte.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in shift mode, 40% of the tester's 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchronizer"

# Bump feed: one 16 um pad a rail every 50 um, three points along the strap under each pad
[power]
sources.VDD = [
  ["M9", 51.36, 18.0],
  ["M9", 51.36, 25.0],
  ["M9", 51.36, 32.0],
  ["M9", 51.36, 68.0],
  ["M9", 51.36, 75.0],
  ["M9", 51.36, 82.0],
  ["M9", 51.36, 118.0],
  ["M9", 51.36, 125.0],
  ["M9", 51.36, 132.0],
  ["M9", 51.36, 168.0],
  ["M9", 51.36, 175.0],
  ["M9", 51.36, 182.0],
  ["M9", 101.36, 18.0],
  ["M9", 101.36, 25.0],
  ["M9", 101.36, 32.0],
  ["M9", 101.36, 68.0],
  ["M9", 101.36, 75.0],
  ["M9", 101.36, 82.0],
  ["M9", 101.36, 118.0],
  ["M9", 101.36, 125.0],
  ["M9", 101.36, 132.0],
  ["M9", 101.36, 168.0],
  ["M9", 101.36, 175.0],
  ["M9", 101.36, 182.0],
  ["M9", 151.36, 18.0],
  ["M9", 151.36, 25.0],
  ["M9", 151.36, 32.0],
  ["M9", 151.36, 68.0],
  ["M9", 151.36, 75.0],
  ["M9", 151.36, 82.0],
  ["M9", 151.36, 118.0],
  ["M9", 151.36, 125.0],
  ["M9", 151.36, 132.0],
  ["M9", 151.36, 168.0],
  ["M9", 151.36, 175.0],
  ["M9", 151.36, 182.0],
  ["M9", 201.36, 18.0],
  ["M9", 201.36, 25.0],
  ["M9", 201.36, 32.0],
  ["M9", 201.36, 68.0],
  ["M9", 201.36, 75.0],
  ["M9", 201.36, 82.0],
  ["M9", 201.36, 118.0],
  ["M9", 201.36, 125.0],
  ["M9", 201.36, 132.0],
  ["M9", 201.36, 168.0],
  ["M9", 201.36, 175.0],
  ["M9", 201.36, 182.0],
  ["M9", 251.36, 18.0],
  ["M9", 251.36, 25.0],
  ["M9", 251.36, 32.0],
  ["M9", 251.36, 68.0],
  ["M9", 251.36, 75.0],
  ["M9", 251.36, 82.0],
  ["M9", 251.36, 118.0],
  ["M9", 251.36, 125.0],
  ["M9", 251.36, 132.0],
  ["M9", 251.36, 168.0],
  ["M9", 251.36, 175.0],
  ["M9", 251.36, 182.0],
  ["M9", 301.36, 18.0],
  ["M9", 301.36, 25.0],
  ["M9", 301.36, 32.0],
  ["M9", 301.36, 68.0],
  ["M9", 301.36, 75.0],
  ["M9", 301.36, 82.0],
  ["M9", 301.36, 118.0],
  ["M9", 301.36, 125.0],
  ["M9", 301.36, 132.0],
  ["M9", 301.36, 168.0],
  ["M9", 301.36, 175.0],
  ["M9", 301.36, 182.0]
]
sources.VSS = [
  ["M9", 26.36, 18.0],
  ["M9", 26.36, 25.0],
  ["M9", 26.36, 32.0],
  ["M9", 26.36, 68.0],
  ["M9", 26.36, 75.0],
  ["M9", 26.36, 82.0],
  ["M9", 26.36, 118.0],
  ["M9", 26.36, 125.0],
  ["M9", 26.36, 132.0],
  ["M9", 26.36, 168.0],
  ["M9", 26.36, 175.0],
  ["M9", 26.36, 182.0],
  ["M9", 76.36, 18.0],
  ["M9", 76.36, 25.0],
  ["M9", 76.36, 32.0],
  ["M9", 76.36, 68.0],
  ["M9", 76.36, 75.0],
  ["M9", 76.36, 82.0],
  ["M9", 76.36, 118.0],
  ["M9", 76.36, 125.0],
  ["M9", 76.36, 132.0],
  ["M9", 76.36, 168.0],
  ["M9", 76.36, 175.0],
  ["M9", 76.36, 182.0],
  ["M9", 126.36, 18.0],
  ["M9", 126.36, 25.0],
  ["M9", 126.36, 32.0],
  ["M9", 126.36, 68.0],
  ["M9", 126.36, 75.0],
  ["M9", 126.36, 82.0],
  ["M9", 126.36, 118.0],
  ["M9", 126.36, 125.0],
  ["M9", 126.36, 132.0],
  ["M9", 126.36, 168.0],
  ["M9", 126.36, 175.0],
  ["M9", 126.36, 182.0],
  ["M9", 176.36, 18.0],
  ["M9", 176.36, 25.0],
  ["M9", 176.36, 32.0],
  ["M9", 176.36, 68.0],
  ["M9", 176.36, 75.0],
  ["M9", 176.36, 82.0],
  ["M9", 176.36, 118.0],
  ["M9", 176.36, 125.0],
  ["M9", 176.36, 132.0],
  ["M9", 176.36, 168.0],
  ["M9", 176.36, 175.0],
  ["M9", 176.36, 182.0],
  ["M9", 226.36, 18.0],
  ["M9", 226.36, 25.0],
  ["M9", 226.36, 32.0],
  ["M9", 226.36, 68.0],
  ["M9", 226.36, 75.0],
  ["M9", 226.36, 82.0],
  ["M9", 226.36, 118.0],
  ["M9", 226.36, 125.0],
  ["M9", 226.36, 132.0],
  ["M9", 226.36, 168.0],
  ["M9", 226.36, 175.0],
  ["M9", 226.36, 182.0],
  ["M9", 276.36, 18.0],
  ["M9", 276.36, 25.0],
  ["M9", 276.36, 32.0],
  ["M9", 276.36, 68.0],
  ["M9", 276.36, 75.0],
  ["M9", 276.36, 82.0],
  ["M9", 276.36, 118.0],
  ["M9", 276.36, 125.0],
  ["M9", 276.36, 132.0],
  ["M9", 276.36, 168.0],
  ["M9", 276.36, 175.0],
  ["M9", 276.36, 182.0]
]
