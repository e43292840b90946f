// Hole order matrix

module hole_order #(
    parameter SB_ENTRIES = 40
) (
    input  wire                  clk,
    input  wire                  update,
    input  wire [SB_ENTRIES-1:0] load,
    input  wire                  load_highest,
    input  wire [SB_ENTRIES-1:0] below_right,
    output wire [SB_ENTRIES-1:0] highest
);

    // above[SB_ENTRIES*i+j] is set when hole j lies above hole i
    wire [SB_ENTRIES*SB_ENTRIES-1:0] above;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < SB_ENTRIES; i = i + 1) begin : row
            assign above[SB_ENTRIES*i+i] = 1'b0;

            for (j = i + 1; j < SB_ENTRIES; j = j + 1) begin : pair
                reg higher;

                // Rewrite the pair when either entry loads a new hole
                always @(posedge clk) begin
                    if (update & load[j])
                        higher <= load_highest | below_right[i];
                    else if (update & load[i])
                        higher <= ~load_highest & ~below_right[j];
                end

                assign above[SB_ENTRIES*i+j] = higher;
                assign above[SB_ENTRIES*j+i] = ~higher;
            end

            // Bits of free entries are stale, so this holds only with every entry in use
            assign highest[i] = ~|above[SB_ENTRIES*i +: SB_ENTRIES];
        end
    endgenerate

endmodule
