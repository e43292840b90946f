// Two-entry stream buffer

module merge_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_word,
    output wire             out_valid,
    input  wire             out_pop,
    output wire [WIDTH-1:0] out_word
);

    reg [WIDTH-1:0] word_mem [0:1];
    reg             write_slot;
    reg             read_slot;
    reg [1:0]       count;
    wire            push;

    // Take ready from the count alone to keep it a flop output
    assign in_ready = ~count[1];
    assign push = in_valid & in_ready;
    assign out_valid = count != 2'd0;
    assign out_word = word_mem[read_slot];

    always @(posedge clk) begin
        if (push)
            word_mem[write_slot] <= in_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push)
                write_slot <= ~write_slot;
            if (out_pop)
                read_slot <= ~read_slot;
            count <= count + {1'b0, push} - {1'b0, out_pop};
        end
    end

endmodule
