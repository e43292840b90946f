// Hole scoreboard

module hole_scoreboard #(
    parameter SB_ENTRIES = 40
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_ok,
    input  wire [31:0]  isn,

    input  wire         tcp_ack_valid,
    output wire         tcp_ack_ready,
    input  wire [31:0]  tcp_ack_cum,
    input  wire [2:0]   tcp_ack_count,
    input  wire [255:0] tcp_ack_sack,
    input  wire         tcp_ack_rto,

    input  wire [31:0]  snd_nxt,

    output wire         lk_valid,
    input  wire         lk_ready,
    output wire [31:0]  lk_start,
    output wire [31:0]  lk_end,

    output wire [31:0]  snd_una
);

    // One edge copy for every ten entries
    localparam COPIES = (SB_ENTRIES + 9) / 10;

    // Serial compare on 32 bits
    function before32;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] difference;
        begin
            difference = a - b;
            before32 = difference[31];
        end
    endfunction

    // Lowest set bit
    function [SB_ENTRIES-1:0] lowest;
        input [SB_ENTRIES-1:0] request;
        reg   [SB_ENTRIES-1:0] below;
        integer step;
        begin
            below = request << 1;
            for (step = 1; step < SB_ENTRIES; step = step * 2)
                below = below | (below << step);
            lowest = request & ~below;
        end
    endfunction

    genvar b;
    genvar a;
    genvar e;

    reg          running;
    reg  [31:0]  una_q;
    reg  [31:0]  high_q;

    reg          ack_ready;
    reg  [2:0]   hold;

    reg          ack_valid;
    reg  [31:0]  ack_cum;
    reg  [2:0]   ack_count;
    reg  [255:0] ack_sack;
    reg          ack_rto;
    reg  [31:0]  ack_nxt;

    reg          check_valid;
    reg  [3:0]   check_applied;
    reg  [3:0]   check_beyond;
    reg  [3:0]   check_rises;
    reg  [3:0]   check_left_cut;
    reg  [15:0]  check_left_past;
    reg  [15:0]  check_right_past;
    reg  [255:0] check_sack;
    reg  [31:0]  check_high;
    reg  [31:0]  check_cum;
    reg          check_cum_ok;
    reg  [31:0]  check_nxt;
    reg  [2:0]   check_count;
    reg          check_rto;
    reg          check_nonempty;

    reg  [3:0]   plan_append;
    reg  [3:0]   plan_launch;
    reg  [127:0] plan_new_start;
    reg  [1:0]   plan_last;
    reg          plan_pending;
    reg  [1:0]   slot;
    reg          stage_a;
    reg          stage_b;

    reg  [32*COPIES-1:0] copy_left;
    reg  [32*COPIES-1:0] copy_right;
    reg  [32*COPIES-1:0] copy_una;
    reg  [32*COPIES-1:0] copy_new_start;
    reg  [COPIES-1:0]    copy_block;
    reg  [COPIES-1:0]    copy_left_cut;
    reg  [COPIES-1:0]    copy_clear;
    reg                  slot_append;
    reg                  slot_launch;
    reg                  slot_rto;
    reg                  slot_nonempty;
    reg  [31:0]          slot_nxt;

    reg  [SB_ENTRIES-1:0] free_pick;
    reg                   free_any;
    reg                   kill_any;
    reg  [SB_ENTRIES-1:0] walk_pick;

    reg          lk_valid_q;
    reg  [31:0]  lk_start_q;
    reg  [31:0]  lk_end_q;

    wire [SB_ENTRIES-1:0]    hole_valid;
    wire [SB_ENTRIES-1:0]    hole_walked;
    wire [SB_ENTRIES-1:0]    hole_kill;
    wire [SB_ENTRIES-1:0]    hole_kill_now;
    wire [SB_ENTRIES-1:0]    hole_split;
    wire [SB_ENTRIES-1:0]    hole_below_right;
    wire [SB_ENTRIES-1:0]    hole_highest;
    wire [32*SB_ENTRIES-1:0] hole_start;
    wire [32*SB_ENTRIES-1:0] hole_end;

    // Take ISN in the first cycle with a configuration copy
    wire start_up = cfg_ok & ~running;

    always @(posedge clk) begin
        if (rst)
            running <= 1'b0;
        else if (start_up)
            running <= 1'b1;
    end

    // Hold the port for max(2, 2b) cycles a descriptor
    wire       accept = tcp_ack_valid & ack_ready;
    wire [2:0] count_in = tcp_ack_count[2] ? 3'd4 : tcp_ack_count;
    wire [2:0] hold_load = (count_in == 3'd0) ? 3'd1 : {count_in[1:0] - 2'd1, 1'b1};
    wire [2:0] hold_next = accept ? hold_load : hold - {2'd0, |hold};

    always @(posedge clk) begin
        if (rst) begin
            hold <= 3'd0;
            ack_ready <= 1'b0;
        end else begin
            hold <= hold_next;
            ack_ready <= running & (hold_next == 3'd0);
        end
    end

    assign tcp_ack_ready = ack_ready;

    // ACK input register
    always @(posedge clk) begin
        if (rst)
            ack_valid <= 1'b0;
        else
            ack_valid <= accept;
    end

    always @(posedge clk) begin
        if (accept) begin
            ack_cum <= tcp_ack_cum;
            ack_count <= count_in;
            ack_sack <= tcp_ack_sack;
            ack_rto <= tcp_ack_rto;
            ack_nxt <= snd_nxt;
        end
    end

    // Check the cumulative ack
    wire        cum_ok = before32(una_q, ack_cum) & ~before32(ack_nxt, ack_cum);
    wire        cum_raises = cum_ok & before32(high_q, ack_cum);
    wire [31:0] high_mid = cum_raises ? ack_cum : high_q;
    wire        nonempty_now = cum_ok ? (ack_cum != ack_nxt) : (una_q != ack_nxt);

    // Check every block against the window, H and the blocks before it
    wire [3:0]  applied_now;
    wire [3:0]  beyond_now;
    wire [3:0]  rises_now;
    wire [3:0]  left_cut_now;
    wire [15:0] left_past_now;
    wire [15:0] right_past_now;

    generate
        for (b = 0; b < 4; b = b + 1) begin : block
            wire [31:0] left = ack_sack[64*b +: 32];
            wire [31:0] right = ack_sack[64*b+32 +: 32];

            // Compare with both candidates for snd_una and select after
            wire inside_una = ~before32(left, una_q) & ~before32(right, una_q);
            wire inside_cum = ~before32(left, ack_cum) & ~before32(right, ack_cum);
            wire ordered = before32(left, right) & ~before32(ack_nxt, right);
            wire listed = ack_count > b;

            assign applied_now[b] = (cum_ok ? inside_cum : inside_una) & ordered & listed & ~ack_rto;
            assign beyond_now[b] = before32(high_q, left) & ~(cum_ok & (left == ack_cum));
            assign rises_now[b] = before32(high_q, right);
            assign left_cut_now[b] = cum_ok ? (left != ack_cum) : (left != una_q);

            for (a = 0; a < 4; a = a + 1) begin : earlier
                if (a < b) begin : compared
                    assign left_past_now[4*b+a] = before32(ack_sack[64*a+32 +: 32], left);
                    assign right_past_now[4*b+a] = before32(ack_sack[64*a+32 +: 32], right);
                end else begin : unused
                    assign left_past_now[4*b+a] = 1'b0;
                    assign right_past_now[4*b+a] = 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= ack_valid;
    end

    always @(posedge clk) begin
        if (ack_valid) begin
            check_applied <= applied_now;
            check_beyond <= beyond_now;
            check_rises <= rises_now;
            check_left_cut <= left_cut_now;
            check_left_past <= left_past_now;
            check_right_past <= right_past_now;
            check_sack <= ack_sack;
            check_high <= high_mid;
            check_cum <= ack_cum;
            check_cum_ok <= cum_ok;
            check_nxt <= ack_nxt;
            check_count <= ack_count;
            check_rto <= ack_rto;
            check_nonempty <= nonempty_now;
        end
    end

    // Update snd_una one cycle after the check, in time for the next descriptor
    wire [31:0] una_after = check_cum_ok ? check_cum : una_q;

    always @(posedge clk) begin
        if (rst)
            una_q <= 32'd0;
        else if (start_up)
            una_q <= isn;
        else if (check_valid & check_cum_ok)
            una_q <= check_cum;
    end

    assign snd_una = una_q;

    // Find the blocks that append a hole
    reg [3:0] append_now;

    always @* begin : find_append
        integer k;
        integer j;
        for (k = 0; k < 4; k = k + 1) begin
            append_now[k] = check_applied[k] & check_beyond[k];
            for (j = 0; j < k; j = j + 1)
                append_now[k] = append_now[k] & (~check_applied[j] | check_left_past[4*k+j]);
        end
    end

    wire [3:0] first_now = append_now & ~{|append_now[2:0], |append_now[1:0], append_now[0], 1'b0};

    // Pick H before each block: the highest of H and the right edges of earlier applied blocks
    reg [15:0] wins;

    always @* begin : find_high
        integer m;
        integer j;
        integer k;
        reg beats;
        for (m = 1; m <= 4; m = m + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                beats = check_applied[j] & check_rises[j] & (j < m);
                for (k = 0; k < 4; k = k + 1) begin
                    if (k < m && k != j) begin
                        if (j > k)
                            beats = beats & (~check_applied[k] | check_right_past[4*j+k]);
                        else
                            beats = beats & (~check_applied[k] | ~check_right_past[4*k+j]);
                    end
                end
                wins[4*(m-1)+j] = beats;
            end
        end
    end

    reg [159:0] high_before;

    always @* begin : select_high
        integer m;
        integer j;
        high_before[31:0] = check_high;
        for (m = 1; m <= 4; m = m + 1) begin
            high_before[32*m +: 32] = {32{~|wins[4*(m-1) +: 4]}} & check_high;
            for (j = 0; j < 4; j = j + 1)
                high_before[32*m +: 32] = high_before[32*m +: 32] | ({32{wins[4*(m-1)+j]}} & check_sack[64*j+32 +: 32]);
        end
    end

    // Start of the hole that each slot may allocate
    reg [127:0] new_start_now;

    always @* begin : select_new_start
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (append_now[k])
                new_start_now[32*k +: 32] = high_before[32*k +: 32];
            else
                new_start_now[32*k +: 32] = check_sack[64*k+32 +: 32];
        end
        if (check_rto)
            new_start_now[31:0] = una_after;
    end

    // Fast path: lowest new hole of the whole descriptor
    reg [31:0] fast_start;
    reg [31:0] fast_end;

    always @* begin : select_fast
        integer k;
        fast_start = 32'd0;
        fast_end = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
            fast_start = fast_start | ({32{first_now[k]}} & high_before[32*k +: 32]);
            fast_end = fast_end | ({32{first_now[k]}} & check_sack[64*k +: 32]);
        end
        if (check_rto) begin
            fast_start = una_after;
            fast_end = check_nxt;
        end
    end

    wire fast_request = check_valid & (check_rto ? check_nonempty : |append_now);
    wire room = ~lk_valid_q | lk_ready;
    wire fast_load = fast_request & room;

    // Raise H with the whole descriptor
    always @(posedge clk) begin
        if (rst)
            high_q <= 32'd0;
        else if (start_up)
            high_q <= isn;
        else if (check_valid)
            high_q <= check_rto ? check_nxt : high_before[159:128];
    end

    // Plan the slots
    always @(posedge clk) begin
        if (check_valid) begin
            plan_append <= append_now;
            plan_launch <= fast_load ? (check_rto ? 4'b0001 : first_now) : 4'b0000;
            plan_new_start <= new_start_now;
            plan_last <= (check_rto | (check_count == 3'd0)) ? 2'd0 : check_count[1:0] - 2'd1;
        end
    end

    // Broadcast one slot every two cycles
    wire slot_load = plan_pending & ~stage_a;

    always @(posedge clk) begin
        if (rst) begin
            plan_pending <= 1'b0;
            stage_a <= 1'b0;
            stage_b <= 1'b0;
        end else begin
            stage_a <= slot_load;
            stage_b <= stage_a;
            if (check_valid)
                plan_pending <= 1'b1;
            else if (slot_load & (slot == plan_last))
                plan_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (check_valid)
            slot <= 2'd0;
        else if (slot_load)
            slot <= slot + 2'd1;
    end

    // The check registers are read until the last slot is loaded, because the
    // port stays closed until then.
    wire [31:0] slot_left = check_sack[64*slot +: 32];
    wire [31:0] slot_right = check_sack[64*slot+32 +: 32];
    wire [31:0] slot_new_start = plan_new_start[32*slot +: 32];

    always @(posedge clk) begin
        if (slot_load) begin
            copy_left <= {COPIES{slot_left}};
            copy_right <= {COPIES{slot_right}};
            copy_una <= {COPIES{una_q}};
            copy_new_start <= {COPIES{slot_new_start}};
            copy_block <= {COPIES{check_applied[slot]}};
            copy_left_cut <= {COPIES{check_left_cut[slot]}};
            copy_clear <= {COPIES{check_rto}};
            slot_append <= plan_append[slot];
            slot_launch <= plan_launch[slot];
            slot_rto <= check_rto;
            slot_nonempty <= check_nonempty;
            slot_nxt <= check_nxt;
        end
    end

    // Find room in the compare cycle: a free entry, else one that the ack removes now
    always @(posedge clk) begin
        if (stage_a) begin
            free_pick <= lowest(~hole_valid);
            free_any <= ~&hole_valid;
            kill_any <= |hole_kill_now;
        end
    end

    // Load the new hole into every entry that may take it, and validate one
    // Entries that load without being validated are free or removed in this cycle, so
    // the wide enables depend on registers alone and the priority pick drives only valid bits.
    wire split_any = |hole_split;
    wire has_free = free_any | kill_any;
    wire need_alloc = slot_append | (split_any & has_free);

    wire [SB_ENTRIES-1:0] kill_pick = lowest(hole_kill);
    wire [SB_ENTRIES-1:0] room_pick = free_any ? free_pick : kill_pick;
    wire [SB_ENTRIES-1:0] room_load = free_any ? free_pick : hole_kill;
    wire [SB_ENTRIES-1:0] first_entry = {{(SB_ENTRIES-1){1'b0}}, 1'b1};
    wire [SB_ENTRIES-1:0] load_pick = slot_rto ? first_entry : room_load;
    wire [SB_ENTRIES-1:0] alloc_pick = slot_rto ? (first_entry & {SB_ENTRIES{slot_nonempty}}) : room_pick & {SB_ENTRIES{need_alloc}};
    wire [SB_ENTRIES-1:0] extend_pick = hole_highest & {SB_ENTRIES{slot_append & ~has_free}};

    reg [31:0] split_end;
    reg        split_walked;

    always @* begin : select_split
        integer k;
        split_end = 32'd0;
        for (k = 0; k < SB_ENTRIES; k = k + 1)
            split_end = split_end | ({32{hole_split[k]}} & hole_end[32*k +: 32]);
        split_walked = |(hole_split & hole_walked);
    end

    wire [31:0] alloc_end = slot_rto ? slot_nxt : (slot_append ? copy_left[31:0] : split_end);
    wire        alloc_walked = (slot_rto | slot_append) ? slot_launch : split_walked;

    // Walk the lowest unwalked entry, outside update cycles
    always @(posedge clk) begin
        walk_pick <= lowest(hole_valid & ~hole_walked);
    end

    reg [31:0] walk_start;
    reg [31:0] walk_end;

    always @* begin : select_walk
        integer k;
        walk_start = 32'd0;
        walk_end = 32'd0;
        for (k = 0; k < SB_ENTRIES; k = k + 1) begin
            walk_start = walk_start | ({32{walk_pick[k]}} & hole_start[32*k +: 32]);
            walk_end = walk_end | ({32{walk_pick[k]}} & hole_end[32*k +: 32]);
        end
    end

    wire walk_hit = |(walk_pick & hole_valid & ~hole_walked);
    wire walk_load = walk_hit & room & ~fast_request & ~stage_b;
    wire [SB_ENTRIES-1:0] take_pick = walk_pick & {SB_ENTRIES{walk_load}};

    // Lookup request register
    always @(posedge clk) begin
        if (rst)
            lk_valid_q <= 1'b0;
        else if (fast_load | walk_load)
            lk_valid_q <= 1'b1;
        else if (lk_ready)
            lk_valid_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (fast_load) begin
            lk_start_q <= fast_start;
            lk_end_q <= fast_end;
        end else if (walk_load) begin
            lk_start_q <= walk_start;
            lk_end_q <= walk_end;
        end
    end

    assign lk_valid = lk_valid_q;
    assign lk_start = lk_start_q;
    assign lk_end = lk_end_q;

    // Entries
    generate
        for (e = 0; e < SB_ENTRIES; e = e + 1) begin : entry
            localparam C = e * COPIES / SB_ENTRIES;

            hole_entry u_entry (
                .clk(clk),
                .rst(rst),
                .classify(stage_a),
                .update(stage_b),
                .edge_left(copy_left[32*C +: 32]),
                .edge_right(copy_right[32*C +: 32]),
                .edge_una(copy_una[32*C +: 32]),
                .edge_new_start(copy_new_start[32*C +: 32]),
                .edge_block(copy_block[C]),
                .edge_left_cut(copy_left_cut[C]),
                .edge_clear(copy_clear[C]),
                .load(load_pick[e]),
                .alloc(alloc_pick[e]),
                .extend(extend_pick[e]),
                .split_room(has_free),
                .new_end(alloc_end),
                .new_walked(alloc_walked),
                .take(take_pick[e]),
                .valid(hole_valid[e]),
                .walked(hole_walked[e]),
                .hole_start(hole_start[32*e +: 32]),
                .hole_end(hole_end[32*e +: 32]),
                .kill(hole_kill[e]),
                .kill_now(hole_kill_now[e]),
                .split(hole_split[e]),
                .below_right(hole_below_right[e])
            );
        end
    endgenerate

    // Order of the holes, for the extension when no entry is free
    hole_order #(
        .SB_ENTRIES(SB_ENTRIES)
    ) u_order (
        .clk(clk),
        .update(stage_b),
        .load(load_pick),
        .load_highest(slot_append),
        .below_right(hole_below_right),
        .highest(hole_highest)
    );

endmodule
