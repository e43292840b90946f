// Stream CRC-32 checker

module stream_crc (
    input  wire         clk,
    input  wire         rst,
    input  wire         beat_valid,
    input  wire         beat_sof,
    input  wire         beat_eof,
    input  wire [3:0]   beat_bytes,
    input  wire [127:0] beat_data,
    // result_valid pulses 4 cycles after the eof beat (eof taken in cycle t, result in cycle t + 4)
    output reg          result_valid,
    output reg          result_ok
);

    // Advance a reflected CRC-32 register over 128 bits, byte 0 first
    function [31:0] advance;
        input [31:0]  state;
        input [127:0] data;
        integer i;
        reg [31:0] c;
        begin
            c = state;
            for (i = 0; i < 128; i = i + 1) begin
                c = (c >> 1) ^ (32'hEDB88320 & {32{c[0] ^ data[i]}});
            end
            advance = c;
        end
    endfunction

    // Data bits that feed CRC bit j
    function [127:0] data_taps;
        input integer j;
        integer i;
        reg [31:0] column;
        begin
            for (i = 0; i < 128; i = i + 1) begin
                column = advance(32'd0, {127'd0, 1'b1} << i);
                data_taps[i] = column[j];
            end
        end
    endfunction

    // State bits that feed CRC bit j
    function [31:0] state_taps;
        input integer j;
        integer i;
        reg [31:0] column;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                column = advance({31'd0, 1'b1} << i, 128'd0);
                state_taps[i] = column[j];
            end
        end
    endfunction

    // Count beats up to the FC header
    // The FC header starts at stream byte 32, the first byte of beat 2.
    reg [1:0] position;
    wire      region;

    assign region = beat_valid & ~beat_sof & position[1];

    always @(posedge clk) begin
        if (rst)
            position <= 2'd0;
        else if (beat_valid)
            position <= beat_sof ? 2'd1 : (position == 2'd3 ? 2'd3 : position + 2'd1);
    end

    // Register the beat
    reg         in_valid;
    reg         in_first;
    reg         in_last;
    reg [1:0]   in_words;
    reg [127:0] in_data;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= region;
    end

    always @(posedge clk) begin
        if (region) begin
            in_first <= ~position[0];
            in_last <= beat_eof;
            in_words <= beat_bytes[3:2] - 2'd1;
            in_data <= beat_data;
        end
    end

    // Zero the EOF and the bytes after it
    reg [127:0] masked;
    integer w;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (in_last && w >= in_words)
                masked[32*w +: 32] = 32'd0;
            else
                masked[32*w +: 32] = in_data[32*w +: 32];
        end
    end

    // Split the CRC into data and state terms
    reg         term_valid;
    reg         term_first;
    reg         term_last;
    reg [1:0]   term_words;
    reg [31:0]  term;
    reg         state_last;
    reg [1:0]   state_words;
    reg [31:0]  state;
    wire [31:0] state_base;

    assign state_base = term_first ? 32'hFFFFFFFF : state;

    // Build each CRC bit as one XOR tree over its taps
    wire [31:0] term_next;
    wire [31:0] state_next;
    genvar j;

    generate
        for (j = 0; j < 32; j = j + 1) begin : column
            localparam [127:0] DATA_TAPS = data_taps(j);
            localparam [31:0] STATE_TAPS = state_taps(j);
            assign term_next[j] = ^(masked & DATA_TAPS);
            assign state_next[j] = ^(state_base & STATE_TAPS) ^ term[j];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            term_valid <= 1'b0;
        else
            term_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            term_first <= in_first;
            term_last <= in_last;
            term_words <= in_words;
            term <= term_next;
        end
    end

    // Run the CRC register
    always @(posedge clk) begin
        if (rst)
            state_last <= 1'b0;
        else
            state_last <= term_valid & term_last;
    end

    always @(posedge clk) begin
        if (term_valid) begin
            state_words <= term_words;
            state <= state_next;
        end
    end

    // Compare against the residue
    // The last beat is run as 16 bytes with zeros after the CRC field, so the
    // residue 0xDEBB20E3 appears advanced over those zero bytes.
    reg [31:0] residue;

    always @(*) begin
        case (state_words)
            2'd0: residue = 32'hF02A6472;
            2'd1: residue = 32'h1344B4AA;
            2'd2: residue = 32'h842A3990;
            default: residue = 32'h9ADD2096;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= state_last;
    end

    always @(posedge clk) begin
        if (state_last)
            result_ok <= state == residue;
    end

endmodule
