// Hole scoreboard entry

module hole_entry (
    input  wire        clk,
    input  wire        rst,

    input  wire        classify,
    input  wire        update,
    input  wire        updated,

    // Edges of the slot in its compare cycle
    input  wire [25:0] next_left,
    input  wire [25:0] next_right,
    input  wire [25:0] next_una,

    // Values of the update in the compare cycle against those edges (bit 0 left, 1 right, 2 snd_una)
    input  wire [2:0]  new_start_below,
    input  wire [2:0]  right_below,
    input  wire [2:0]  una_below,
    input  wire [2:0]  below_left,
    input  wire [2:0]  below_new_end,

    // Slot in its classify and update cycles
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
    output reg  [2:0]  held_below_end,
    output wire        moved,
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

    reg [2:0] held_start_below;
    reg       loaded;
    reg       end_from_left;

    reg trim;
    reg whole;
    reg head;
    reg tail;

    // Compare the held hole with the next slot's edges
    // This runs in the update cycle of the slot before, so the classify corrects it for what that update writes.
    always @(posedge clk) begin
        held_start_below[0] <= before26(hole_start[25:0], next_left);
        held_start_below[1] <= before26(hole_start[25:0], next_right);
        held_start_below[2] <= before26(hole_start[25:0], next_una);
        held_below_end[0] <= before26(next_left, hole_end[25:0]);
        held_below_end[1] <= before26(next_right, hole_end[25:0]);
        held_below_end[2] <= before26(next_una, hole_end[25:0]);
    end

    // Note which value each bound took in the update of the cycle before
    // The classify registers still hold the flags of that update, so only the load and the new end need a note.
    always @(posedge clk) begin
        loaded <= update & load;
        end_from_left <= update & ~load & (tail | extend | (split & split_room));
    end

    wire start_from_right = updated & ~loaded & head;
    wire start_from_una = updated & ~loaded & ~head & trim;

    assign moved = loaded | start_from_right | start_from_una | end_from_left;

    // Select the compares of the bounds as they stand now
    wire [2:0] start_below = loaded ? new_start_below :
                             start_from_right ? right_below :
                             start_from_una ? una_below : held_start_below;
    wire [2:0] below_end = loaded ? below_new_end :
                           end_from_left ? below_left : held_below_end;

    // A left piece survives only above snd_una
    wire overlap = valid & edge_block & start_below[1] & below_end[0];
    wire keep_left = start_below[0] & edge_left_cut;
    wire keep_right = below_end[1];

    assign kill_now = ~below_end[2];

    // Classify in the cycle after the compare
    // The trim by snd_una runs in every slot, and after the first slot of a descriptor it finds nothing to trim.
    always @(posedge clk) begin
        if (classify) begin
            kill <= kill_now;
            trim <= start_below[2];
            whole <= overlap & ~keep_left & ~keep_right;
            head <= overlap & ~keep_left & keep_right;
            tail <= overlap & keep_left & ~keep_right;
            split <= overlap & keep_left & keep_right;
            below_right <= start_below[1];
        end
    end

    // Update in the cycle after the classify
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
