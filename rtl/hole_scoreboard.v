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

    // Serial compare on the low 26 bits, as the entries make it
    function before26;
        input [25:0] a;
        input [25:0] b;
        reg   [25:0] difference;
        begin
            difference = a - b;
            before26 = difference[25];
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
    genvar i;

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
    reg  [3:0]   check_take_una;
    reg  [3:0]   check_take_cum;
    reg  [3:0]   check_new_una;
    reg  [3:0]   check_new_cum;
    reg  [3:0]   check_rises;
    reg  [3:0]   check_cut_una;
    reg  [3:0]   check_cut_cum;
    reg  [15:0]  check_left_past;
    reg  [15:0]  check_right_past;
    reg  [255:0] check_sack;
    reg  [31:0]  check_high;
    reg  [31:0]  check_cum;
    reg          check_cum_ok;
    reg          check_una_moves;
    reg          check_cum_raises;
    reg  [31:0]  check_nxt;
    reg  [2:0]   check_count;
    reg          check_rto;
    reg          check_open_una;
    reg          check_open_cum;

    reg  [3:0]   plan_append;
    reg  [3:0]   plan_launch;
    reg  [11:0]  plan_wins;
    reg  [1:0]   plan_last;
    reg          plan_pending;
    reg  [1:0]   slot;
    reg          stage_p;
    reg          stage_a;
    reg          stage_b;
    reg          stage_done;

    reg  [32*COPIES-1:0] compare_left;
    reg  [32*COPIES-1:0] compare_right;
    reg  [32*COPIES-1:0] compare_una;
    reg  [31:0]          compare_new_start;
    reg                  compare_block;
    reg                  compare_left_cut;
    reg                  compare_append;
    reg                  compare_launch;
    reg                  compare_rto;
    reg                  compare_nonempty;
    reg  [31:0]          compare_nxt;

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

    reg  [2:0]           new_start_below;
    reg  [2:0]           right_below;
    reg  [2:0]           una_below;
    reg  [2:0]           below_left;
    reg  [2:0]           below_nxt;
    reg                  end_by_rto;
    reg                  end_by_append;

    reg  [SB_ENTRIES-1:0] free_pick;
    reg                   free_any;
    reg                   kill_any;
    reg  [SB_ENTRIES-1:0] walk_pick;
    reg  [SB_ENTRIES-1:0] walk_entry;
    reg  [31:0]           walk_start;
    reg  [31:0]           walk_end;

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
    wire [3*SB_ENTRIES-1:0]  hole_held_below_end;
    wire [SB_ENTRIES-1:0]    hole_moved;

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
        end
    end

    // Sample snd_nxt in every cycle rather than with the ACK
    // In the cycle after an accept it holds the value of the accept cycle, and outside the port's
    // gated group it can be placed next to the window check.
    always @(posedge clk) begin
        ack_nxt <= snd_nxt;
    end

    // Check the cumulative ack
    wire cum_ok = before32(una_q, ack_cum) & ~before32(ack_nxt, ack_cum);
    wire cum_raises = cum_ok & before32(high_q, ack_cum);

    // Check every block against the window, H and the blocks before it
    // Each result is kept for both candidates of snd_una, and the check stage picks one, so that
    // the window compares end in their own registers.
    wire [3:0]  take_una_now;
    wire [3:0]  take_cum_now;
    wire [3:0]  new_una_now;
    wire [3:0]  new_cum_now;
    wire [3:0]  rises_now;
    wire [3:0]  cut_una_now;
    wire [3:0]  cut_cum_now;
    wire [15:0] left_past_now;
    wire [15:0] right_past_now;

    generate
        for (b = 0; b < 4; b = b + 1) begin : block
            wire [31:0] left = ack_sack[64*b +: 32];
            wire [31:0] right = ack_sack[64*b+32 +: 32];

            wire ordered = before32(left, right) & ~before32(ack_nxt, right);
            wire usable = ordered & (ack_count > b) & ~ack_rto;
            wire beyond = before32(high_q, left);

            assign take_una_now[b] = usable & ~before32(left, una_q) & ~before32(right, una_q);
            assign take_cum_now[b] = usable & ~before32(left, ack_cum) & ~before32(right, ack_cum);
            assign new_una_now[b] = take_una_now[b] & beyond;
            assign new_cum_now[b] = take_cum_now[b] & beyond & (left != ack_cum);
            assign rises_now[b] = before32(high_q, right);
            assign cut_una_now[b] = left != una_q;
            assign cut_cum_now[b] = left != ack_cum;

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
            check_take_una <= take_una_now;
            check_take_cum <= take_cum_now;
            check_new_una <= new_una_now;
            check_new_cum <= new_cum_now;
            check_rises <= rises_now;
            check_cut_una <= cut_una_now;
            check_cut_cum <= cut_cum_now;
            check_left_past <= left_past_now;
            check_right_past <= right_past_now;
            check_sack <= ack_sack;
            check_high <= high_q;
            check_cum <= ack_cum;
            check_cum_ok <= cum_ok;
            check_una_moves <= cum_ok;
            check_cum_raises <= cum_raises;
            check_nxt <= ack_nxt;
            check_count <= ack_count;
            check_rto <= ack_rto;
            check_open_una <= una_q != ack_nxt;
            check_open_cum <= ack_cum != ack_nxt;
        end
    end

    // Pick the results for the snd_una that the cumulative ack leaves
    // The word-wide choices of snd_una take a copy of cum_ok of their own, so that these few bits see a light load.
    wire [3:0]  check_applied = check_cum_ok ? check_take_cum : check_take_una;
    wire [3:0]  check_appends = check_cum_ok ? check_new_cum : check_new_una;
    wire [3:0]  check_left_cut = check_cum_ok ? check_cut_cum : check_cut_una;
    wire        check_nonempty = check_cum_ok ? check_open_cum : check_open_una;
    wire [31:0] high_mid = check_cum_raises ? check_cum : check_high;

    // Update snd_una one cycle after the check, in time for the next descriptor
    wire [31:0] una_after = check_una_moves ? check_cum : una_q;

    always @(posedge clk) begin
        if (rst)
            una_q <= 32'd0;
        else if (start_up)
            una_q <= isn;
        else if (check_valid & check_una_moves)
            una_q <= check_cum;
    end

    assign snd_una = una_q;

    // Find the blocks that append a hole
    reg [3:0] append_now;

    always @* begin : find_append
        integer k;
        integer j;
        for (k = 0; k < 4; k = k + 1) begin
            append_now[k] = check_appends[k];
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
        high_before[31:0] = high_mid;
        for (m = 1; m <= 4; m = m + 1) begin
            high_before[32*m +: 32] = {32{~|wins[4*(m-1) +: 4]}} & high_mid;
            for (j = 0; j < 4; j = j + 1)
                high_before[32*m +: 32] = high_before[32*m +: 32] | ({32{wins[4*(m-1)+j]}} & check_sack[64*j+32 +: 32]);
        end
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
    // H follows ISN until the scoreboard runs, so that cfg_ok, which comes from the register block
    // across the die, drives no enable of these registers.
    always @(posedge clk) begin
        if (~running)
            high_q <= isn;
        else if (check_valid)
            high_q <= check_rto ? check_nxt : high_before[159:128];
    end

    // Plan the slots
    always @(posedge clk) begin
        if (check_valid) begin
            plan_append <= append_now;
            plan_launch <= fast_load ? (check_rto ? 4'b0001 : first_now) : 4'b0000;
            plan_wins <= wins[11:0];
            plan_last <= (check_rto | (check_count == 3'd0)) ? 2'd0 : check_count[1:0] - 2'd1;
        end
    end

    // Broadcast one slot every two cycles: compare, classify, update
    // The compare of a slot overlaps the update of the slot before.
    wire slot_load = plan_pending & ~stage_p;

    always @(posedge clk) begin
        if (rst) begin
            plan_pending <= 1'b0;
            stage_p <= 1'b0;
            stage_a <= 1'b0;
            stage_b <= 1'b0;
            stage_done <= 1'b0;
        end else begin
            stage_p <= slot_load;
            stage_a <= stage_p;
            stage_b <= stage_a;
            stage_done <= stage_b;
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

    // Build the start of the hole that the slot may allocate
    // On a timeout una_q already holds the new snd_una here, because it follows the check cycle and
    // the first slot always loads in the cycle after it.
    wire [15:0] slot_wins_all = {plan_wins, 4'd0};
    wire [3:0]  slot_wins = slot_wins_all[4*slot +: 4];
    reg  [31:0] slot_high;

    always @* begin : select_slot_high
        integer j;
        slot_high = {32{~|slot_wins}} & high_mid;
        for (j = 0; j < 4; j = j + 1)
            slot_high = slot_high | ({32{slot_wins[j]}} & check_sack[64*j+32 +: 32]);
    end

    wire [31:0] slot_new_start = check_rto ? una_q : (plan_append[slot] ? slot_high : slot_right);

    // Load the edges for the compare cycle
    always @(posedge clk) begin
        if (slot_load) begin
            compare_left <= {COPIES{slot_left}};
            compare_right <= {COPIES{slot_right}};
            compare_una <= {COPIES{una_q}};
            compare_new_start <= slot_new_start;
            compare_block <= check_applied[slot];
            compare_left_cut <= check_left_cut[slot];
            compare_append <= plan_append[slot];
            compare_launch <= plan_launch[slot];
            compare_rto <= check_rto;
            compare_nonempty <= check_nonempty;
            compare_nxt <= check_nxt;
        end
    end

    // Move the slot on to the classify and update cycles
    always @(posedge clk) begin
        if (stage_p) begin
            copy_left <= compare_left;
            copy_right <= compare_right;
            copy_una <= compare_una;
            copy_new_start <= {COPIES{compare_new_start}};
            copy_block <= {COPIES{compare_block}};
            copy_left_cut <= {COPIES{compare_left_cut}};
            copy_clear <= {COPIES{compare_rto}};
            slot_append <= compare_append;
            slot_launch <= compare_launch;
            slot_rto <= compare_rto;
            slot_nonempty <= compare_nonempty;
            slot_nxt <= compare_nxt;
        end
    end

    // Compare what the update writes now with the edges of the slot in its compare cycle
    generate
        for (i = 0; i < 3; i = i + 1) begin : written
            wire [25:0] next_edge = (i == 0) ? compare_left[25:0] : (i == 1) ? compare_right[25:0] : compare_una[25:0];

            always @(posedge clk) begin
                new_start_below[i] <= before26(copy_new_start[25:0], next_edge);
                right_below[i] <= before26(copy_right[25:0], next_edge);
                una_below[i] <= before26(copy_una[25:0], next_edge);
                below_left[i] <= before26(next_edge, copy_left[25:0]);
                below_nxt[i] <= before26(next_edge, slot_nxt[25:0]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        end_by_rto <= slot_rto;
        end_by_append <= slot_append;
    end

    // Rebuild the end compares of a new entry
    // A split piece ends where the split hole ended, so its compares are those the split entry held.
    reg [2:0] split_below;

    always @* begin : select_split_below
        integer k;
        split_below = 3'd0;
        for (k = 0; k < SB_ENTRIES; k = k + 1)
            split_below = split_below | ({3{hole_split[k]}} & hole_held_below_end[3*k +: 3]);
    end

    wire [2:0] below_new_end = end_by_rto ? below_nxt : (end_by_append ? below_left : split_below);

    // Find room in the classify cycle: a free entry, else one that the ack removes now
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

    // Pick the lowest unwalked entry
    always @(posedge clk) begin
        walk_pick <= lowest(hole_valid & ~hole_walked);
    end

    // Gather the picked hole a cycle before it can be requested
    reg [31:0] picked_start;
    reg [31:0] picked_end;

    always @* begin : select_walk
        integer k;
        picked_start = 32'd0;
        picked_end = 32'd0;
        for (k = 0; k < SB_ENTRIES; k = k + 1) begin
            picked_start = picked_start | ({32{walk_pick[k]}} & hole_start[32*k +: 32]);
            picked_end = picked_end | ({32{walk_pick[k]}} & hole_end[32*k +: 32]);
        end
    end

    always @(posedge clk) begin
        walk_entry <= walk_pick;
        walk_start <= picked_start;
        walk_end <= picked_end;
    end

    // Request it while still unwalked and untouched by the last update, outside update cycles and descriptor checks
    wire walk_hit = |(walk_entry & hole_valid & ~hole_walked & ~hole_moved);
    wire walk_load = walk_hit & room & ~check_valid & ~stage_b;
    wire [SB_ENTRIES-1:0] take_pick = walk_entry & {SB_ENTRIES{walk_load}};

    // Lookup request register
    always @(posedge clk) begin
        if (rst)
            lk_valid_q <= 1'b0;
        else if (fast_load | walk_load)
            lk_valid_q <= 1'b1;
        else if (lk_ready)
            lk_valid_q <= 1'b0;
    end

    // Load the data whenever the register is free, so that the choice rests on check_valid alone
    always @(posedge clk) begin
        if (room) begin
            lk_start_q <= check_valid ? fast_start : walk_start;
            lk_end_q <= check_valid ? fast_end : walk_end;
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
                .updated(stage_done),
                .next_left(compare_left[32*C +: 26]),
                .next_right(compare_right[32*C +: 26]),
                .next_una(compare_una[32*C +: 26]),
                .new_start_below(new_start_below),
                .right_below(right_below),
                .una_below(una_below),
                .below_left(below_left),
                .below_new_end(below_new_end),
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
                .held_below_end(hole_held_below_end[3*e +: 3]),
                .moved(hole_moved[e]),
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
