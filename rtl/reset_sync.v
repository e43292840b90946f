// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta_n;
    reg stable_n;

    // Assert asynchronously, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_n <= 1'b0;
            stable_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            stable_n <= meta_n;
        end
    end

    // Scan takes the reset straight from its port
    assign rst_out_n = test_mode ? rst_n : stable_n;

endmodule
