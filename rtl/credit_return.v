// Buffer credit return

module credit_return (
    input  wire         clk,
    input  wire         rst,

    output reg  [13:0]  free_count,
    input  wire [13:0]  new_count,
    input  wire [13:0]  write_done_count,
    input  wire [31:0]  snd_una,
    input  wire [31:0]  busy_valid,
    input  wire [415:0] busy_pos,

    output reg          cr_req_valid,
    input  wire         cr_req_ready,
    output reg  [13:0]  cr_req_fn,
    input  wire         cr_rsp_valid,
    input  wire [63:0]  cr_rsp_entry,

    output reg          fc_credit_valid,
    output reg  [6:0]   fc_credit_port
);

    // Frames requested ahead of the oldest, 0 to 4
    reg  [2:0]  ahead;
    reg  [13:0] next_fn;

    // Registered response
    reg         entry_valid;
    reg  [25:0] entry_seq;
    reg  [12:0] entry_span;
    reg  [6:0]  entry_port;

    // Prefetched frames, oldest first
    reg  [25:0] queue_end [0:3];
    reg  [6:0]  queue_port [0:3];
    reg  [1:0]  queue_wr;
    reg  [1:0]  queue_rd;
    reg  [2:0]  queue_count;

    // Conditions of the oldest frame
    reg  [25:0] una_seen;
    reg         cond_valid;
    reg         cond_acked;
    reg         cond_written;
    reg         cond_idle;

    wire        request_go;
    wire        credit_go;
    wire [25:0] head_end;
    wire [25:0] ack_margin;
    wire [13:0] written_margin;
    reg         head_busy;
    integer     slot;

    // Request entries ahead of the oldest frame
    // Register the test against new_count. It lags a cycle, which is safe because a request is
    // never followed by another in the next cycle and new_count only grows.
    reg         more_indexed;

    always @(posedge clk) begin
        if (rst)
            more_indexed <= 1'b0;
        else
            more_indexed <= next_fn != new_count;
    end

    assign request_go = ~cr_req_valid & more_indexed & ~ahead[2];

    always @(posedge clk) begin
        if (rst)
            cr_req_valid <= 1'b0;
        else if (request_go)
            cr_req_valid <= 1'b1;
        else if (cr_req_ready)
            cr_req_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (request_go)
            cr_req_fn <= next_fn;
    end

    always @(posedge clk) begin
        if (rst)
            next_fn <= 14'd0;
        else if (request_go)
            next_fn <= next_fn + 14'd1;
    end

    always @(posedge clk) begin
        if (rst)
            ahead <= 3'd0;
        else if (request_go != credit_go)
            ahead <= request_go ? ahead + 3'd1 : ahead - 3'd1;
    end

    // Register the response
    always @(posedge clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= cr_rsp_valid;
    end

    always @(posedge clk) begin
        if (cr_rsp_valid) begin
            entry_seq <= cr_rsp_entry[25:0];
            entry_span <= {1'b0, cr_rsp_entry[43:32]} + 13'd28;
            entry_port <= cr_rsp_entry[63:57];
        end
    end

    // Queue the end of each frame
    always @(posedge clk) begin
        if (entry_valid) begin
            queue_end[queue_wr] <= entry_seq + {13'd0, entry_span};
            queue_port[queue_wr] <= entry_port;
        end
    end

    always @(posedge clk) begin
        if (rst)
            queue_wr <= 2'd0;
        else if (entry_valid)
            queue_wr <= queue_wr + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            queue_rd <= 2'd0;
        else if (credit_go)
            queue_rd <= queue_rd + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            queue_count <= 3'd0;
        else if (entry_valid != credit_go)
            queue_count <= entry_valid ? queue_count + 3'd1 : queue_count - 3'd1;
    end

    // Test the oldest frame
    // busy is sampled one cycle after snd_una. The builder marks a frame busy
    // before it samples snd_una, so one of the two always sees the other.
    always @(posedge clk) begin
        una_seen <= snd_una[25:0];
    end

    assign head_end = queue_end[queue_rd];
    assign ack_margin = una_seen - head_end;
    assign written_margin = write_done_count - free_count - 14'd1;

    always @(*) begin
        head_busy = 1'b0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
            if (busy_valid[slot] && busy_pos[13*slot +: 13] == free_count[12:0])
                head_busy = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            cond_valid <= 1'b0;
        else
            cond_valid <= (queue_count != 3'd0) & ~credit_go;
    end

    always @(posedge clk) begin
        cond_acked <= ~ack_margin[25];
        cond_written <= ~written_margin[13];
        cond_idle <= ~head_busy;
    end

    // Return the credit
    assign credit_go = cond_valid & cond_acked & cond_written & cond_idle;

    always @(posedge clk) begin
        if (rst)
            fc_credit_valid <= 1'b0;
        else
            fc_credit_valid <= credit_go;
    end

    always @(posedge clk) begin
        if (credit_go)
            fc_credit_port <= queue_port[queue_rd];
    end

    always @(posedge clk) begin
        if (rst)
            free_count <= 14'd0;
        else if (credit_go)
            free_count <= free_count + 14'd1;
    end

endmodule
