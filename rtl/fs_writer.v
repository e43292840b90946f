// Frame store write addresses and responses

module fs_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  cfg_fs_base,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire [12:0] request_fn,
    input  wire [7:0]  request_last_beat,

    output wire [3:0]  fs_awid,
    output wire [31:0] fs_awaddr,
    output wire [7:0]  fs_awlen,
    output wire [2:0]  fs_awsize,
    output wire [1:0]  fs_awburst,
    output reg         fs_awvalid,
    input  wire        fs_awready,
    input  wire [3:0]  fs_bid,
    input  wire [1:0]  fs_bresp,
    input  wire        fs_bvalid,
    output wire        fs_bready,

    output reg  [13:0] write_done_count,
    output reg         axi_b_err
);

    assign fs_awid = 4'd0;
    assign fs_awsize = 3'd4;
    assign fs_awburst = 2'd1;
    assign fs_bready = 1'b1;

    // Queue frames for their bursts
    reg [20:0] request_mem [0:1];
    reg        request_write;
    reg        request_read;
    reg [1:0]  request_count;
    wire       request_pop;

    assign request_ready = ~request_count[1];

    always @(posedge clk) begin
        if (request_valid)
            request_mem[request_write] <= {request_last_beat, request_fn};
    end

    always @(posedge clk) begin
        if (rst) begin
            request_write <= 1'b0;
            request_read <= 1'b0;
            request_count <= 2'd0;
        end else begin
            if (request_valid)
                request_write <= ~request_write;
            if (request_pop)
                request_read <= ~request_read;
            request_count <= request_count + {1'b0, request_valid} - {1'b0, request_pop};
        end
    end

    // Split each frame into bursts of 16 beats
    // Every burst marks in a ring whether it ends its frame, and its B
    // response reads the mark back, since all writes use one ID.
    wire [20:0] request_head;
    wire [12:0] head_fn;
    wire [7:0]  head_last_beat;
    reg  [3:0]  burst;
    wire        burst_last;
    reg  [6:0]  bursts_issued;
    reg  [6:0]  bursts_answered;
    wire [6:0]  bursts_open;
    reg  [63:0] frame_end;
    wire        issue;

    assign request_head = request_mem[request_read];
    assign head_fn = request_head[12:0];
    assign head_last_beat = request_head[20:13];
    assign burst_last = burst == head_last_beat[7:4];
    assign bursts_open = bursts_issued - bursts_answered;
    assign issue = (request_count != 2'd0) & (~fs_awvalid | fs_awready) & ~bursts_open[6];
    assign request_pop = issue & burst_last;

    always @(posedge clk) begin
        if (rst)
            burst <= 4'd0;
        else if (issue)
            burst <= burst_last ? 4'd0 : burst + 4'd1;
    end

    always @(posedge clk) begin
        if (rst)
            fs_awvalid <= 1'b0;
        else if (issue)
            fs_awvalid <= 1'b1;
        else if (fs_awready)
            fs_awvalid <= 1'b0;
    end

    // Register only the address bits above the burst offset
    reg [23:0] burst_address;
    reg [3:0]  burst_length;

    always @(posedge clk) begin
        if (issue) begin
            burst_address <= {cfg_fs_base, head_fn, burst};
            burst_length <= burst_last ? head_last_beat[3:0] : 4'd15;
        end
    end

    assign fs_awaddr = {burst_address, 8'h00};
    assign fs_awlen = {4'd0, burst_length};

    always @(posedge clk) begin
        if (rst)
            bursts_issued <= 7'd0;
        else if (issue)
            bursts_issued <= bursts_issued + 7'd1;
    end

    always @(posedge clk) begin
        if (issue)
            frame_end[bursts_issued[5:0]] <= burst_last;
    end

    // Register the responses
    reg response;

    always @(posedge clk) begin
        if (rst) begin
            response <= 1'b0;
            axi_b_err <= 1'b0;
        end else begin
            response <= fs_bvalid;
            axi_b_err <= fs_bvalid & (fs_bresp != 2'b00);
        end
    end

    // Count frames whose bursts are all answered
    always @(posedge clk) begin
        if (rst)
            bursts_answered <= 7'd0;
        else if (response)
            bursts_answered <= bursts_answered + 7'd1;
    end

    always @(posedge clk) begin
        if (rst)
            write_done_count <= 14'd0;
        else if (response & frame_end[bursts_answered[5:0]])
            write_done_count <= write_done_count + 14'd1;
    end

endmodule
