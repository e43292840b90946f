// Hole scoreboard entry

module hole_entry (
    input  wire        clk,
    input  wire        rst,

    input  wire        classify,
    input  wire        update,

    input  wire [31:0] edge_left,
    input  wire [31:0] edge_right,
    input  wire [31:0] edge_una,
    input  wire [31:0] edge_new_start,
    input  wire        edge_block,
    input  wire        edge_left_cut,
    input  wire        edge_clear,

    input  wire        load,
    input  wire        alloc,
    input  wire        extend,
    input  wire        split_room,
    input  wire [31:0] new_end,
    input  wire        new_walked,
    input  wire        take,

    output reg         valid,
    output reg         walked,
    output reg  [31:0] hole_start,
    output reg  [31:0] hole_end,
    output reg         kill,
    output wire        kill_now,
    output reg         split,
    output reg         below_right
);

    // Serial compare on the low 26 bits
    function before26;
        input [25:0] a;
        input [25:0] b;
        reg   [25:0] difference;
        begin
            difference = a - b;
            before26 = difference[25];
        end
    endfunction

    reg trim;
    reg whole;
    reg head;
    reg tail;

    // Compare the hole with the slot edges
    wire start_below_left = before26(hole_start[25:0], edge_left[25:0]);
    wire left_below_end = before26(edge_left[25:0], hole_end[25:0]);
    wire start_below_right = before26(hole_start[25:0], edge_right[25:0]);
    wire right_below_end = before26(edge_right[25:0], hole_end[25:0]);
    wire start_below_una = before26(hole_start[25:0], edge_una[25:0]);
    wire una_below_end = before26(edge_una[25:0], hole_end[25:0]);

    // A left piece survives only above snd_una
    wire overlap = valid & edge_block & start_below_right & left_below_end;
    wire keep_left = start_below_left & edge_left_cut;
    wire keep_right = right_below_end;

    assign kill_now = ~una_below_end;

    // Classify in the first cycle of the slot
    // The trim by snd_una runs in every slot, and after the first slot of a descriptor it finds nothing to trim.
    always @(posedge clk) begin
        if (classify) begin
            kill <= kill_now;
            trim <= start_below_una;
            whole <= overlap & ~keep_left & ~keep_right;
            head <= overlap & ~keep_left & keep_right;
            tail <= overlap & keep_left & ~keep_right;
            split <= overlap & keep_left & keep_right;
            below_right <= start_below_right;
        end
    end

    // Update in the second cycle
    always @(posedge clk) begin
        if (rst)
            valid <= 1'b0;
        else if (update)
            valid <= alloc | (valid & ~edge_clear & ~kill & ~whole);
    end

    always @(posedge clk) begin
        if (update) begin
            if (load)
                hole_start <= edge_new_start;
            else if (head)
                hole_start <= edge_right;
            else if (trim)
                hole_start <= edge_una;

            if (load)
                hole_end <= new_end;
            else if (tail | extend | (split & split_room))
                hole_end <= edge_left;
        end
    end

    // Mark the walk
    always @(posedge clk) begin
        if (update & load)
            walked <= new_walked;
        else if (update & extend)
            walked <= 1'b0;
        else if (take)
            walked <= 1'b1;
    end

endmodule
