// Control outputs known after reset

`timescale 1ns/1ps

module xcheck_tb;

    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg cfg_req = 1'b0;
    reg [9:0] cfg_addr = 10'd0;

    wire [15:0] scan_out;
    wire fc_rx_ready;
    wire fc_credit_valid;
    wire [6:0] fc_credit_port;
    wire tcp_tx_valid;
    wire [127:0] tcp_tx_data;
    wire tcp_tx_sof;
    wire tcp_tx_eof;
    wire [3:0] tcp_tx_bytes;
    wire [31:0] tcp_tx_seq;
    wire tcp_tx_resend;
    wire tcp_ack_ready;
    wire [3:0] fs_awid;
    wire [31:0] fs_awaddr;
    wire [7:0] fs_awlen;
    wire [2:0] fs_awsize;
    wire [1:0] fs_awburst;
    wire fs_awvalid;
    wire [127:0] fs_wdata;
    wire [15:0] fs_wstrb;
    wire fs_wlast;
    wire fs_wvalid;
    wire fs_bready;
    wire [3:0] fs_arid;
    wire [31:0] fs_araddr;
    wire [7:0] fs_arlen;
    wire [2:0] fs_arsize;
    wire [1:0] fs_arburst;
    wire fs_arvalid;
    wire fs_rready;
    wire cfg_ack;
    wire [31:0] cfg_rdata;

    integer cycle;
    integer errors;

    always #0.345 core_clk = ~core_clk;
    always #2.0 reg_clk = ~reg_clk;

    wels_rte dut (
        .core_clk(core_clk),
        .reg_clk(reg_clk),
        .core_rst_n(core_rst_n),
        .reg_rst_n(reg_rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .fc_rx_valid(1'b0),
        .fc_rx_ready(fc_rx_ready),
        .fc_rx_data(128'd0),
        .fc_rx_sof(1'b0),
        .fc_rx_eof(1'b0),
        .fc_rx_bytes(4'd0),
        .fc_rx_len(12'd0),
        .fc_rx_port(7'd0),
        .fc_credit_valid(fc_credit_valid),
        .fc_credit_port(fc_credit_port),
        .tcp_tx_valid(tcp_tx_valid),
        .tcp_tx_ready(1'b1),
        .tcp_tx_data(tcp_tx_data),
        .tcp_tx_sof(tcp_tx_sof),
        .tcp_tx_eof(tcp_tx_eof),
        .tcp_tx_bytes(tcp_tx_bytes),
        .tcp_tx_seq(tcp_tx_seq),
        .tcp_tx_resend(tcp_tx_resend),
        .tcp_tx_new_ok(1'b1),
        .tcp_ack_valid(1'b0),
        .tcp_ack_ready(tcp_ack_ready),
        .tcp_ack_cum(32'd0),
        .tcp_ack_count(3'd0),
        .tcp_ack_sack(256'd0),
        .tcp_ack_rto(1'b0),
        .fs_awid(fs_awid),
        .fs_awaddr(fs_awaddr),
        .fs_awlen(fs_awlen),
        .fs_awsize(fs_awsize),
        .fs_awburst(fs_awburst),
        .fs_awvalid(fs_awvalid),
        .fs_awready(1'b1),
        .fs_wdata(fs_wdata),
        .fs_wstrb(fs_wstrb),
        .fs_wlast(fs_wlast),
        .fs_wvalid(fs_wvalid),
        .fs_wready(1'b1),
        .fs_bid(4'd0),
        .fs_bresp(2'd0),
        .fs_bvalid(1'b0),
        .fs_bready(fs_bready),
        .fs_arid(fs_arid),
        .fs_araddr(fs_araddr),
        .fs_arlen(fs_arlen),
        .fs_arsize(fs_arsize),
        .fs_arburst(fs_arburst),
        .fs_arvalid(fs_arvalid),
        .fs_arready(1'b1),
        .fs_rid(4'd0),
        .fs_rdata(128'd0),
        .fs_rresp(2'd0),
        .fs_rlast(1'b0),
        .fs_rvalid(1'b0),
        .fs_rready(fs_rready),
        .cfg_req(cfg_req),
        .cfg_ack(cfg_ack),
        .cfg_write(1'b0),
        .cfg_addr(cfg_addr),
        .cfg_wdata(32'd0),
        .cfg_rdata(cfg_rdata)
    );

    // Control outputs, one bit each
    wire [10:0] control = {fc_rx_ready, fc_credit_valid, tcp_tx_valid, tcp_ack_ready,
                           fs_awvalid, fs_wvalid, fs_bready, fs_arvalid, fs_rready,
                           cfg_ack, |scan_out};

    // Check every core cycle after both resets are released
    always @(negedge core_clk) begin
        if (core_rst_n && reg_rst_n) begin
            cycle = cycle + 1;
            if ((^control) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("XCHECK unknown control output at cycle %0d: ready/valid bits %b", cycle, control);
            end
        end
    end

    initial begin
        cycle = 0;
        errors = 0;
        $display("XCHECK resets asserted");
        #20;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("XCHECK resets released");

        // Read ID once the register port is out of reset
        repeat (4) @(posedge reg_clk);
        cfg_req <= 1'b1;
        wait (cfg_ack === 1'b1);
        @(posedge reg_clk);
        cfg_req <= 1'b0;
        $display("XCHECK ID read 0x%08h", cfg_rdata);

        repeat (300) @(posedge core_clk);
        if (errors == 0 && cycle > 0) begin
            $display("XCHECK PASS after %0d core cycles", cycle);
        end else begin
            $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
            $error("unknown control output after reset");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5000;
        $display("XCHECK FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
