// Scan chains with a skipped flop

module wels_rte (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         fc_rx_valid,
    output wire         fc_rx_ready,
    input  wire [127:0] fc_rx_data,
    input  wire         fc_rx_sof,
    input  wire         fc_rx_eof,
    input  wire [3:0]   fc_rx_bytes,
    input  wire [11:0]  fc_rx_len,
    input  wire [6:0]   fc_rx_port,
    output wire         fc_credit_valid,
    output wire [6:0]   fc_credit_port,

    output wire         tcp_tx_valid,
    input  wire         tcp_tx_ready,
    output wire [127:0] tcp_tx_data,
    output wire         tcp_tx_sof,
    output wire         tcp_tx_eof,
    output wire [3:0]   tcp_tx_bytes,
    output wire [31:0]  tcp_tx_seq,
    output wire         tcp_tx_resend,
    input  wire         tcp_tx_new_ok,

    input  wire         tcp_ack_valid,
    output wire         tcp_ack_ready,
    input  wire [31:0]  tcp_ack_cum,
    input  wire [2:0]   tcp_ack_count,
    input  wire [255:0] tcp_ack_sack,
    input  wire         tcp_ack_rto,

    output wire [3:0]   fs_awid,
    output wire [31:0]  fs_awaddr,
    output wire [7:0]   fs_awlen,
    output wire [2:0]   fs_awsize,
    output wire [1:0]   fs_awburst,
    output wire         fs_awvalid,
    input  wire         fs_awready,
    output wire [127:0] fs_wdata,
    output wire [15:0]  fs_wstrb,
    output wire         fs_wlast,
    output wire         fs_wvalid,
    input  wire         fs_wready,
    input  wire [3:0]   fs_bid,
    input  wire [1:0]   fs_bresp,
    input  wire         fs_bvalid,
    output wire         fs_bready,
    output wire [3:0]   fs_arid,
    output wire [31:0]  fs_araddr,
    output wire [7:0]   fs_arlen,
    output wire [2:0]   fs_arsize,
    output wire [1:0]   fs_arburst,
    output wire         fs_arvalid,
    input  wire         fs_arready,
    input  wire [3:0]   fs_rid,
    input  wire [127:0] fs_rdata,
    input  wire [1:0]   fs_rresp,
    input  wire         fs_rlast,
    input  wire         fs_rvalid,
    output wire         fs_rready,

    input  wire         cfg_req,
    output wire         cfg_ack,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata
);

    wire [3:0] chain0;

    // Cross from reg_clk to core_clk through a lockup latch
    SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
    SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
    DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(reg_clk), .D(chain0[1]), .Q(chain0[2]));
    SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0[2]), .QN(chain0[3]));
    SDFHx1_ASAP7_75t_R chain0_flop3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0[3]), .QN(scan_out[0]));

    wire [1:0] chain1;
    SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
    SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
    SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1[1]), .QN(scan_out[1]));

    wire [1:0] chain2;
    SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
    SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2[0]), .QN(chain2[1]));
    SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2[1]), .QN(scan_out[2]));

    wire [1:0] chain3;
    SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3[0]));
    SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3[0]), .QN(chain3[1]));
    SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3[1]), .QN(scan_out[3]));

    wire [1:0] chain4;
    SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4[0]));
    SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4[0]), .QN(chain4[1]));
    SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4[1]), .QN(scan_out[4]));

    wire [1:0] chain5;
    SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5[0]));
    SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5[0]), .QN(chain5[1]));
    SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5[1]), .QN(scan_out[5]));

    wire [1:0] chain6;
    SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6[0]));
    SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6[0]), .QN(chain6[1]));
    SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6[1]), .QN(scan_out[6]));

    wire [1:0] chain7;
    SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7[0]));
    SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7[0]), .QN(chain7[1]));
    SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7[1]), .QN(scan_out[7]));

    wire [1:0] chain8;
    SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8[0]));
    SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain8[0]), .QN(chain8[1]));
    SDFHx1_ASAP7_75t_R chain8_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain8[1]), .QN(scan_out[8]));

    wire [1:0] chain9;
    SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9[0]));
    SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain9[0]), .QN(chain9[1]));
    // Skip chain9_flop1 to break the chain
    SDFHx1_ASAP7_75t_R chain9_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain9[0]), .QN(scan_out[9]));

    wire [1:0] chain10;
    SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10[0]));
    SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain10[0]), .QN(chain10[1]));
    SDFHx1_ASAP7_75t_R chain10_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain10[1]), .QN(scan_out[10]));

    wire [1:0] chain11;
    SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11[0]));
    SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain11[0]), .QN(chain11[1]));
    SDFHx1_ASAP7_75t_R chain11_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain11[1]), .QN(scan_out[11]));

    wire [1:0] chain12;
    SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12[0]));
    SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain12[0]), .QN(chain12[1]));
    SDFHx1_ASAP7_75t_R chain12_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain12[1]), .QN(scan_out[12]));

    wire [1:0] chain13;
    SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13[0]));
    SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain13[0]), .QN(chain13[1]));
    SDFHx1_ASAP7_75t_R chain13_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain13[1]), .QN(scan_out[13]));

    wire [1:0] chain14;
    SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14[0]));
    SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain14[0]), .QN(chain14[1]));
    SDFHx1_ASAP7_75t_R chain14_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain14[1]), .QN(scan_out[14]));

    wire [1:0] chain15;
    SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15[0]));
    SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain15[0]), .QN(chain15[1]));
    SDFHx1_ASAP7_75t_R chain15_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain15[1]), .QN(scan_out[15]));

endmodule
