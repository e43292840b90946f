include = "signoff/wels_rte.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wels_rte.v"
def = "build/flow/7_eco.def"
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
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_ingest.*", "u_frame_index.*", "u_hole_scoreboard.*", "u_hole_lookup.*", "u_resend_queue.*", "u_resend_builder.*", "u_tx_merge.*", "u_credit_return.*", "u_cfg_regs.*"]
modes = ["func"]
reason = "the reset asserts asynchronously into the synchronous resets of the units, for at least four cycles, so a flop upset by the assertion is reset again on the next edges; release comes only from the synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset releases through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.copy_send", "u_cfg_regs.snap_taken", "u_cfg_regs.u_core.copy_need", "u_cfg_regs.u_core.copy_taken", "u_cfg_regs.u_core.snap_send"]
reason = "the four-phase handshakes of the configuration copy and the status snapshot, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.hold_*"]
to = ["u_cfg_regs.u_core.cfg_*"]
reason = "the configuration copy is held while copy_send is high, and the core loads it only after that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.u_core.snap_*"]
to = ["u_cfg_regs.stat_*"]
reason = "the status snapshot is held while snap_send is high, and the register side loads it only after that level has passed its synchronizer"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from reg_clk flops to core_clk flops"

[[allow]]
what = "constant_output"
names = ["fs_awid", "fs_awsize", "fs_awburst", "fs_awlen", "fs_awaddr", "fs_arid", "fs_arsize", "fs_arburst", "fs_arlen", "fs_araddr", "fs_wstrb"]
reason = "the specification fixes the AXI IDs at 0 and the bursts at INCR of at most 16 beats of 16 bytes starting on a 256-byte boundary, so the IDs, sizes, burst types, the top bits of the lengths and the low address bits are constant, and every last beat holds at least four bytes, so wstrb[0] is always 1"

[[allow]]
what = "unread_input"
names = ["cfg_addr", "fs_bid", "fs_rid", "fs_rlast"]
reason = "the specification ignores cfg_addr[1:0], and the block counts frame store beats by burst with one ID, so it reads neither the IDs nor rlast"

# Scan ports in functional mode, 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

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
