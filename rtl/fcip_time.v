// FCIP time stamp counter

module fcip_time (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] ts_inc,
    input  wire        ts_load,
    input  wire [31:0] ts_sec,
    output wire [31:0] time_sec,
    output wire [31:0] time_frac
);

    reg [31:0] fraction;
    reg        carry;
    reg [31:0] seconds;
    reg [31:0] seconds_next;

    // Advance the fraction
    always @(posedge clk) begin
        if (rst) begin
            fraction <= 32'd0;
            carry <= 1'b0;
        end else if (ts_load) begin
            fraction <= 32'd0;
            carry <= 1'b0;
        end else begin
            {carry, fraction} <= {1'b0, fraction} + {1'b0, ts_inc};
        end
    end

    // Carry into the seconds one cycle late
    // seconds_next always holds seconds + 1, so the late carry costs only a
    // multiplexer on the time seen by the header.
    always @(posedge clk) begin
        if (rst) begin
            seconds <= 32'd0;
            seconds_next <= 32'd1;
        end else if (ts_load) begin
            seconds <= ts_sec;
            seconds_next <= ts_sec + 32'd1;
        end else if (carry) begin
            seconds <= seconds_next;
            seconds_next <= seconds_next + 32'd1;
        end
    end

    assign time_sec = carry ? seconds_next : seconds;
    assign time_frac = fraction;

endmodule
