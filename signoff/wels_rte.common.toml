# Wels-RTE sign-off: the part that every release shares
# The configurations that include this file give the limits, the modes, the name and the files.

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

# Directed runs beside the block's bench
# They read the status snapshot after core resets, share index banks between the credit walk and a
# lookup walk, fill the resend queue with reads held, hold tcp_tx_seq through stalled resends and
# hold credits behind late resend reads at ring positions past 2048.
[[extra_bench]]
top = "wels_rte_directed_tb"
files = ["tb/wels_tb_pkg.sv", "tb/wels_rte_directed_tb.sv"]
inc = ["tb"]
plusargs = ["+test=snapshot_reset +seed=1", "+test=bank_share +seed=2", "+test=queue_depth +seed=3", "+test=queue_full +seed=4", "+test=seq_hold +seed=5", "+test=busy_credit +seed=6"]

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
names = ["fs_awid", "fs_awsize", "fs_awburst", "fs_awlen", "fs_awaddr", "fs_arid", "fs_arsize", "fs_arburst", "fs_wstrb"]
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

# Bump feed: one 16 um pad a rail every 50 um on a staggered 25 um grid, VSS pads centred at
# (16.36, 14.0) and VDD pads at (41.36, 39.0) plus multiples of 50 um. Each line holds three
# points along one of the four M9 straps under a pad.
[power]
sources.VDD = [
  ["M9", 35.36, 33.00], ["M9", 35.36, 39.00], ["M9", 35.36, 45.00],
  ["M9", 39.36, 33.00], ["M9", 39.36, 39.00], ["M9", 39.36, 45.00],
  ["M9", 43.36, 33.00], ["M9", 43.36, 39.00], ["M9", 43.36, 45.00],
  ["M9", 47.36, 33.00], ["M9", 47.36, 39.00], ["M9", 47.36, 45.00],
  ["M9", 85.36, 33.00], ["M9", 85.36, 39.00], ["M9", 85.36, 45.00],
  ["M9", 89.36, 33.00], ["M9", 89.36, 39.00], ["M9", 89.36, 45.00],
  ["M9", 93.36, 33.00], ["M9", 93.36, 39.00], ["M9", 93.36, 45.00],
  ["M9", 97.36, 33.00], ["M9", 97.36, 39.00], ["M9", 97.36, 45.00],
  ["M9", 135.36, 33.00], ["M9", 135.36, 39.00], ["M9", 135.36, 45.00],
  ["M9", 139.36, 33.00], ["M9", 139.36, 39.00], ["M9", 139.36, 45.00],
  ["M9", 143.36, 33.00], ["M9", 143.36, 39.00], ["M9", 143.36, 45.00],
  ["M9", 147.36, 33.00], ["M9", 147.36, 39.00], ["M9", 147.36, 45.00],
  ["M9", 185.36, 33.00], ["M9", 185.36, 39.00], ["M9", 185.36, 45.00],
  ["M9", 189.36, 33.00], ["M9", 189.36, 39.00], ["M9", 189.36, 45.00],
  ["M9", 193.36, 33.00], ["M9", 193.36, 39.00], ["M9", 193.36, 45.00],
  ["M9", 197.36, 33.00], ["M9", 197.36, 39.00], ["M9", 197.36, 45.00],
  ["M9", 235.36, 33.00], ["M9", 235.36, 39.00], ["M9", 235.36, 45.00],
  ["M9", 239.36, 33.00], ["M9", 239.36, 39.00], ["M9", 239.36, 45.00],
  ["M9", 243.36, 33.00], ["M9", 243.36, 39.00], ["M9", 243.36, 45.00],
  ["M9", 247.36, 33.00], ["M9", 247.36, 39.00], ["M9", 247.36, 45.00],
  ["M9", 285.36, 33.00], ["M9", 285.36, 39.00], ["M9", 285.36, 45.00],
  ["M9", 289.36, 33.00], ["M9", 289.36, 39.00], ["M9", 289.36, 45.00],
  ["M9", 293.36, 33.00], ["M9", 293.36, 39.00], ["M9", 293.36, 45.00],
  ["M9", 297.36, 33.00], ["M9", 297.36, 39.00], ["M9", 297.36, 45.00],
  ["M9", 35.36, 83.00], ["M9", 35.36, 89.00], ["M9", 35.36, 95.00],
  ["M9", 39.36, 83.00], ["M9", 39.36, 89.00], ["M9", 39.36, 95.00],
  ["M9", 43.36, 83.00], ["M9", 43.36, 89.00], ["M9", 43.36, 95.00],
  ["M9", 47.36, 83.00], ["M9", 47.36, 89.00], ["M9", 47.36, 95.00],
  ["M9", 85.36, 83.00], ["M9", 85.36, 89.00], ["M9", 85.36, 95.00],
  ["M9", 89.36, 83.00], ["M9", 89.36, 89.00], ["M9", 89.36, 95.00],
  ["M9", 93.36, 83.00], ["M9", 93.36, 89.00], ["M9", 93.36, 95.00],
  ["M9", 97.36, 83.00], ["M9", 97.36, 89.00], ["M9", 97.36, 95.00],
  ["M9", 135.36, 83.00], ["M9", 135.36, 89.00], ["M9", 135.36, 95.00],
  ["M9", 139.36, 83.00], ["M9", 139.36, 89.00], ["M9", 139.36, 95.00],
  ["M9", 143.36, 83.00], ["M9", 143.36, 89.00], ["M9", 143.36, 95.00],
  ["M9", 147.36, 83.00], ["M9", 147.36, 89.00], ["M9", 147.36, 95.00],
  ["M9", 185.36, 83.00], ["M9", 185.36, 89.00], ["M9", 185.36, 95.00],
  ["M9", 189.36, 83.00], ["M9", 189.36, 89.00], ["M9", 189.36, 95.00],
  ["M9", 193.36, 83.00], ["M9", 193.36, 89.00], ["M9", 193.36, 95.00],
  ["M9", 197.36, 83.00], ["M9", 197.36, 89.00], ["M9", 197.36, 95.00],
  ["M9", 235.36, 83.00], ["M9", 235.36, 89.00], ["M9", 235.36, 95.00],
  ["M9", 239.36, 83.00], ["M9", 239.36, 89.00], ["M9", 239.36, 95.00],
  ["M9", 243.36, 83.00], ["M9", 243.36, 89.00], ["M9", 243.36, 95.00],
  ["M9", 247.36, 83.00], ["M9", 247.36, 89.00], ["M9", 247.36, 95.00],
  ["M9", 285.36, 83.00], ["M9", 285.36, 89.00], ["M9", 285.36, 95.00],
  ["M9", 289.36, 83.00], ["M9", 289.36, 89.00], ["M9", 289.36, 95.00],
  ["M9", 293.36, 83.00], ["M9", 293.36, 89.00], ["M9", 293.36, 95.00],
  ["M9", 297.36, 83.00], ["M9", 297.36, 89.00], ["M9", 297.36, 95.00],
  ["M9", 35.36, 133.00], ["M9", 35.36, 139.00], ["M9", 35.36, 145.00],
  ["M9", 39.36, 133.00], ["M9", 39.36, 139.00], ["M9", 39.36, 145.00],
  ["M9", 43.36, 133.00], ["M9", 43.36, 139.00], ["M9", 43.36, 145.00],
  ["M9", 47.36, 133.00], ["M9", 47.36, 139.00], ["M9", 47.36, 145.00],
  ["M9", 85.36, 133.00], ["M9", 85.36, 139.00], ["M9", 85.36, 145.00],
  ["M9", 89.36, 133.00], ["M9", 89.36, 139.00], ["M9", 89.36, 145.00],
  ["M9", 93.36, 133.00], ["M9", 93.36, 139.00], ["M9", 93.36, 145.00],
  ["M9", 97.36, 133.00], ["M9", 97.36, 139.00], ["M9", 97.36, 145.00],
  ["M9", 135.36, 133.00], ["M9", 135.36, 139.00], ["M9", 135.36, 145.00],
  ["M9", 139.36, 133.00], ["M9", 139.36, 139.00], ["M9", 139.36, 145.00],
  ["M9", 143.36, 133.00], ["M9", 143.36, 139.00], ["M9", 143.36, 145.00],
  ["M9", 147.36, 133.00], ["M9", 147.36, 139.00], ["M9", 147.36, 145.00],
  ["M9", 185.36, 133.00], ["M9", 185.36, 139.00], ["M9", 185.36, 145.00],
  ["M9", 189.36, 133.00], ["M9", 189.36, 139.00], ["M9", 189.36, 145.00],
  ["M9", 193.36, 133.00], ["M9", 193.36, 139.00], ["M9", 193.36, 145.00],
  ["M9", 197.36, 133.00], ["M9", 197.36, 139.00], ["M9", 197.36, 145.00],
  ["M9", 235.36, 133.00], ["M9", 235.36, 139.00], ["M9", 235.36, 145.00],
  ["M9", 239.36, 133.00], ["M9", 239.36, 139.00], ["M9", 239.36, 145.00],
  ["M9", 243.36, 133.00], ["M9", 243.36, 139.00], ["M9", 243.36, 145.00],
  ["M9", 247.36, 133.00], ["M9", 247.36, 139.00], ["M9", 247.36, 145.00],
  ["M9", 285.36, 133.00], ["M9", 285.36, 139.00], ["M9", 285.36, 145.00],
  ["M9", 289.36, 133.00], ["M9", 289.36, 139.00], ["M9", 289.36, 145.00],
  ["M9", 293.36, 133.00], ["M9", 293.36, 139.00], ["M9", 293.36, 145.00],
  ["M9", 297.36, 133.00], ["M9", 297.36, 139.00], ["M9", 297.36, 145.00],
  ["M9", 35.36, 183.00], ["M9", 35.36, 189.00], ["M9", 35.36, 195.00],
  ["M9", 39.36, 183.00], ["M9", 39.36, 189.00], ["M9", 39.36, 195.00],
  ["M9", 43.36, 183.00], ["M9", 43.36, 189.00], ["M9", 43.36, 195.00],
  ["M9", 47.36, 183.00], ["M9", 47.36, 189.00], ["M9", 47.36, 195.00],
  ["M9", 85.36, 183.00], ["M9", 85.36, 189.00], ["M9", 85.36, 195.00],
  ["M9", 89.36, 183.00], ["M9", 89.36, 189.00], ["M9", 89.36, 195.00],
  ["M9", 93.36, 183.00], ["M9", 93.36, 189.00], ["M9", 93.36, 195.00],
  ["M9", 97.36, 183.00], ["M9", 97.36, 189.00], ["M9", 97.36, 195.00],
  ["M9", 135.36, 183.00], ["M9", 135.36, 189.00], ["M9", 135.36, 195.00],
  ["M9", 139.36, 183.00], ["M9", 139.36, 189.00], ["M9", 139.36, 195.00],
  ["M9", 143.36, 183.00], ["M9", 143.36, 189.00], ["M9", 143.36, 195.00],
  ["M9", 147.36, 183.00], ["M9", 147.36, 189.00], ["M9", 147.36, 195.00],
  ["M9", 185.36, 183.00], ["M9", 185.36, 189.00], ["M9", 185.36, 195.00],
  ["M9", 189.36, 183.00], ["M9", 189.36, 189.00], ["M9", 189.36, 195.00],
  ["M9", 193.36, 183.00], ["M9", 193.36, 189.00], ["M9", 193.36, 195.00],
  ["M9", 197.36, 183.00], ["M9", 197.36, 189.00], ["M9", 197.36, 195.00],
  ["M9", 235.36, 183.00], ["M9", 235.36, 189.00], ["M9", 235.36, 195.00],
  ["M9", 239.36, 183.00], ["M9", 239.36, 189.00], ["M9", 239.36, 195.00],
  ["M9", 243.36, 183.00], ["M9", 243.36, 189.00], ["M9", 243.36, 195.00],
  ["M9", 247.36, 183.00], ["M9", 247.36, 189.00], ["M9", 247.36, 195.00],
  ["M9", 285.36, 183.00], ["M9", 285.36, 189.00], ["M9", 285.36, 195.00],
  ["M9", 289.36, 183.00], ["M9", 289.36, 189.00], ["M9", 289.36, 195.00],
  ["M9", 293.36, 183.00], ["M9", 293.36, 189.00], ["M9", 293.36, 195.00],
  ["M9", 297.36, 183.00], ["M9", 297.36, 189.00], ["M9", 297.36, 195.00]
]
sources.VSS = [
  ["M9", 10.36, 8.00], ["M9", 10.36, 14.00], ["M9", 10.36, 20.00],
  ["M9", 14.36, 8.00], ["M9", 14.36, 14.00], ["M9", 14.36, 20.00],
  ["M9", 18.36, 8.00], ["M9", 18.36, 14.00], ["M9", 18.36, 20.00],
  ["M9", 22.36, 8.00], ["M9", 22.36, 14.00], ["M9", 22.36, 20.00],
  ["M9", 60.36, 8.00], ["M9", 60.36, 14.00], ["M9", 60.36, 20.00],
  ["M9", 64.36, 8.00], ["M9", 64.36, 14.00], ["M9", 64.36, 20.00],
  ["M9", 68.36, 8.00], ["M9", 68.36, 14.00], ["M9", 68.36, 20.00],
  ["M9", 72.36, 8.00], ["M9", 72.36, 14.00], ["M9", 72.36, 20.00],
  ["M9", 110.36, 8.00], ["M9", 110.36, 14.00], ["M9", 110.36, 20.00],
  ["M9", 114.36, 8.00], ["M9", 114.36, 14.00], ["M9", 114.36, 20.00],
  ["M9", 118.36, 8.00], ["M9", 118.36, 14.00], ["M9", 118.36, 20.00],
  ["M9", 122.36, 8.00], ["M9", 122.36, 14.00], ["M9", 122.36, 20.00],
  ["M9", 160.36, 8.00], ["M9", 160.36, 14.00], ["M9", 160.36, 20.00],
  ["M9", 164.36, 8.00], ["M9", 164.36, 14.00], ["M9", 164.36, 20.00],
  ["M9", 168.36, 8.00], ["M9", 168.36, 14.00], ["M9", 168.36, 20.00],
  ["M9", 172.36, 8.00], ["M9", 172.36, 14.00], ["M9", 172.36, 20.00],
  ["M9", 210.36, 8.00], ["M9", 210.36, 14.00], ["M9", 210.36, 20.00],
  ["M9", 214.36, 8.00], ["M9", 214.36, 14.00], ["M9", 214.36, 20.00],
  ["M9", 218.36, 8.00], ["M9", 218.36, 14.00], ["M9", 218.36, 20.00],
  ["M9", 222.36, 8.00], ["M9", 222.36, 14.00], ["M9", 222.36, 20.00],
  ["M9", 260.36, 8.00], ["M9", 260.36, 14.00], ["M9", 260.36, 20.00],
  ["M9", 264.36, 8.00], ["M9", 264.36, 14.00], ["M9", 264.36, 20.00],
  ["M9", 268.36, 8.00], ["M9", 268.36, 14.00], ["M9", 268.36, 20.00],
  ["M9", 272.36, 8.00], ["M9", 272.36, 14.00], ["M9", 272.36, 20.00],
  ["M9", 10.36, 58.00], ["M9", 10.36, 64.00], ["M9", 10.36, 70.00],
  ["M9", 14.36, 58.00], ["M9", 14.36, 64.00], ["M9", 14.36, 70.00],
  ["M9", 18.36, 58.00], ["M9", 18.36, 64.00], ["M9", 18.36, 70.00],
  ["M9", 22.36, 58.00], ["M9", 22.36, 64.00], ["M9", 22.36, 70.00],
  ["M9", 60.36, 58.00], ["M9", 60.36, 64.00], ["M9", 60.36, 70.00],
  ["M9", 64.36, 58.00], ["M9", 64.36, 64.00], ["M9", 64.36, 70.00],
  ["M9", 68.36, 58.00], ["M9", 68.36, 64.00], ["M9", 68.36, 70.00],
  ["M9", 72.36, 58.00], ["M9", 72.36, 64.00], ["M9", 72.36, 70.00],
  ["M9", 110.36, 58.00], ["M9", 110.36, 64.00], ["M9", 110.36, 70.00],
  ["M9", 114.36, 58.00], ["M9", 114.36, 64.00], ["M9", 114.36, 70.00],
  ["M9", 118.36, 58.00], ["M9", 118.36, 64.00], ["M9", 118.36, 70.00],
  ["M9", 122.36, 58.00], ["M9", 122.36, 64.00], ["M9", 122.36, 70.00],
  ["M9", 160.36, 58.00], ["M9", 160.36, 64.00], ["M9", 160.36, 70.00],
  ["M9", 164.36, 58.00], ["M9", 164.36, 64.00], ["M9", 164.36, 70.00],
  ["M9", 168.36, 58.00], ["M9", 168.36, 64.00], ["M9", 168.36, 70.00],
  ["M9", 172.36, 58.00], ["M9", 172.36, 64.00], ["M9", 172.36, 70.00],
  ["M9", 210.36, 58.00], ["M9", 210.36, 64.00], ["M9", 210.36, 70.00],
  ["M9", 214.36, 58.00], ["M9", 214.36, 64.00], ["M9", 214.36, 70.00],
  ["M9", 218.36, 58.00], ["M9", 218.36, 64.00], ["M9", 218.36, 70.00],
  ["M9", 222.36, 58.00], ["M9", 222.36, 64.00], ["M9", 222.36, 70.00],
  ["M9", 260.36, 58.00], ["M9", 260.36, 64.00], ["M9", 260.36, 70.00],
  ["M9", 264.36, 58.00], ["M9", 264.36, 64.00], ["M9", 264.36, 70.00],
  ["M9", 268.36, 58.00], ["M9", 268.36, 64.00], ["M9", 268.36, 70.00],
  ["M9", 272.36, 58.00], ["M9", 272.36, 64.00], ["M9", 272.36, 70.00],
  ["M9", 10.36, 108.00], ["M9", 10.36, 114.00], ["M9", 10.36, 120.00],
  ["M9", 14.36, 108.00], ["M9", 14.36, 114.00], ["M9", 14.36, 120.00],
  ["M9", 18.36, 108.00], ["M9", 18.36, 114.00], ["M9", 18.36, 120.00],
  ["M9", 22.36, 108.00], ["M9", 22.36, 114.00], ["M9", 22.36, 120.00],
  ["M9", 60.36, 108.00], ["M9", 60.36, 114.00], ["M9", 60.36, 120.00],
  ["M9", 64.36, 108.00], ["M9", 64.36, 114.00], ["M9", 64.36, 120.00],
  ["M9", 68.36, 108.00], ["M9", 68.36, 114.00], ["M9", 68.36, 120.00],
  ["M9", 72.36, 108.00], ["M9", 72.36, 114.00], ["M9", 72.36, 120.00],
  ["M9", 110.36, 108.00], ["M9", 110.36, 114.00], ["M9", 110.36, 120.00],
  ["M9", 114.36, 108.00], ["M9", 114.36, 114.00], ["M9", 114.36, 120.00],
  ["M9", 118.36, 108.00], ["M9", 118.36, 114.00], ["M9", 118.36, 120.00],
  ["M9", 122.36, 108.00], ["M9", 122.36, 114.00], ["M9", 122.36, 120.00],
  ["M9", 160.36, 108.00], ["M9", 160.36, 114.00], ["M9", 160.36, 120.00],
  ["M9", 164.36, 108.00], ["M9", 164.36, 114.00], ["M9", 164.36, 120.00],
  ["M9", 168.36, 108.00], ["M9", 168.36, 114.00], ["M9", 168.36, 120.00],
  ["M9", 172.36, 108.00], ["M9", 172.36, 114.00], ["M9", 172.36, 120.00],
  ["M9", 210.36, 108.00], ["M9", 210.36, 114.00], ["M9", 210.36, 120.00],
  ["M9", 214.36, 108.00], ["M9", 214.36, 114.00], ["M9", 214.36, 120.00],
  ["M9", 218.36, 108.00], ["M9", 218.36, 114.00], ["M9", 218.36, 120.00],
  ["M9", 222.36, 108.00], ["M9", 222.36, 114.00], ["M9", 222.36, 120.00],
  ["M9", 260.36, 108.00], ["M9", 260.36, 114.00], ["M9", 260.36, 120.00],
  ["M9", 264.36, 108.00], ["M9", 264.36, 114.00], ["M9", 264.36, 120.00],
  ["M9", 268.36, 108.00], ["M9", 268.36, 114.00], ["M9", 268.36, 120.00],
  ["M9", 272.36, 108.00], ["M9", 272.36, 114.00], ["M9", 272.36, 120.00],
  ["M9", 10.36, 158.00], ["M9", 10.36, 164.00], ["M9", 10.36, 170.00],
  ["M9", 14.36, 158.00], ["M9", 14.36, 164.00], ["M9", 14.36, 170.00],
  ["M9", 18.36, 158.00], ["M9", 18.36, 164.00], ["M9", 18.36, 170.00],
  ["M9", 22.36, 158.00], ["M9", 22.36, 164.00], ["M9", 22.36, 170.00],
  ["M9", 60.36, 158.00], ["M9", 60.36, 164.00], ["M9", 60.36, 170.00],
  ["M9", 64.36, 158.00], ["M9", 64.36, 164.00], ["M9", 64.36, 170.00],
  ["M9", 68.36, 158.00], ["M9", 68.36, 164.00], ["M9", 68.36, 170.00],
  ["M9", 72.36, 158.00], ["M9", 72.36, 164.00], ["M9", 72.36, 170.00],
  ["M9", 110.36, 158.00], ["M9", 110.36, 164.00], ["M9", 110.36, 170.00],
  ["M9", 114.36, 158.00], ["M9", 114.36, 164.00], ["M9", 114.36, 170.00],
  ["M9", 118.36, 158.00], ["M9", 118.36, 164.00], ["M9", 118.36, 170.00],
  ["M9", 122.36, 158.00], ["M9", 122.36, 164.00], ["M9", 122.36, 170.00],
  ["M9", 160.36, 158.00], ["M9", 160.36, 164.00], ["M9", 160.36, 170.00],
  ["M9", 164.36, 158.00], ["M9", 164.36, 164.00], ["M9", 164.36, 170.00],
  ["M9", 168.36, 158.00], ["M9", 168.36, 164.00], ["M9", 168.36, 170.00],
  ["M9", 172.36, 158.00], ["M9", 172.36, 164.00], ["M9", 172.36, 170.00],
  ["M9", 210.36, 158.00], ["M9", 210.36, 164.00], ["M9", 210.36, 170.00],
  ["M9", 214.36, 158.00], ["M9", 214.36, 164.00], ["M9", 214.36, 170.00],
  ["M9", 218.36, 158.00], ["M9", 218.36, 164.00], ["M9", 218.36, 170.00],
  ["M9", 222.36, 158.00], ["M9", 222.36, 164.00], ["M9", 222.36, 170.00],
  ["M9", 260.36, 158.00], ["M9", 260.36, 164.00], ["M9", 260.36, 170.00],
  ["M9", 264.36, 158.00], ["M9", 264.36, 164.00], ["M9", 264.36, 170.00],
  ["M9", 268.36, 158.00], ["M9", 268.36, 164.00], ["M9", 268.36, 170.00],
  ["M9", 272.36, 158.00], ["M9", 272.36, 164.00], ["M9", 272.36, 170.00]
]
