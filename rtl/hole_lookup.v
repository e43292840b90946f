// Hole lookup

module hole_lookup (
    input  wire         clk,
    input  wire         rst,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [31:0]  req_start,
    input  wire [31:0]  req_end,

    input  wire         gs_wr_valid,
    output wire         gs_wr_ready,
    input  wire [13:0]  gs_wr_fn,
    input  wire [63:0]  gs_wr_entry,

    output wire         lk_req_valid,
    input  wire         lk_req_ready,
    output wire [7:0]   lk_req_row,
    output wire         lk_req_search,
    output wire [31:0]  lk_req_key,
    output wire [4:0]   lk_req_slot,
    input  wire         lk_rsp_valid,
    input  wire         lk_rsp_found,
    input  wire [13:0]  lk_rsp_fn,
    input  wire [63:0]  lk_rsp_entry,

    output wire         rq_valid,
    input  wire         rq_ready,
    output wire [63:0]  rq_desc,

    input  wire [13:0]  new_count,
    input  wire [13:0]  free_count
);

    genvar k;
    integer i;

    // Descriptors that a walk may have requested and not yet handed on
    localparam [1:0] DEPTH = 2'd3;

    localparam [2:0] FILL_IDLE = 3'd0;
    localparam [2:0] FILL_READ = 3'd1;
    localparam [2:0] FILL_READ_WAIT = 3'd2;
    localparam [2:0] FILL_READ_DATA = 3'd3;
    localparam [2:0] FILL_WRITE = 3'd4;
    localparam [2:0] FILL_WRITE_WAIT = 3'd5;

    // Register the counts next to the lookup, because ingest and the credit walk sit at the west
    // edge.
    reg  [13:0] new_copy;
    reg  [13:0] free_copy;

    always @(posedge clk) begin
        new_copy <= new_count;
        free_copy <= free_count;
    end

    // Register the live range, two cycles behind the counts
    wire [13:0] newest;
    reg  [6:0]  word_oldest;
    reg  [6:0]  word_newest;
    reg         words_wrap;
    reg  [8:0]  group_oldest;
    reg  [8:0]  group_newest;
    reg         groups_wrap;
    reg         ring_empty;

    assign newest = new_copy - 14'd1;

    always @(posedge clk) begin
        word_oldest <= free_copy[13:7];
        word_newest <= newest[13:7];
        words_wrap <= free_copy[13:7] > newest[13:7];
        group_oldest <= free_copy[13:5];
        group_newest <= newest[13:5];
        groups_wrap <= free_copy[13:5] > newest[13:5];
        ring_empty <= new_copy == free_copy;
    end

    // Drive the group-start table
    reg          table_ce;
    reg          table_we;
    reg  [5:0]   table_addr;
    reg  [255:0] fill_data;
    wire [255:0] table_rdata;

    sram_64x256 u_group_start (
        .clk(clk),
        .ce(table_ce),
        .we(table_we),
        .addr(table_addr),
        .wdata(fill_data),
        .rdata(table_rdata)
    );

    // Take group starts from ingest
    reg  [2:0]   fill_state;
    reg  [13:0]  fill_fn;
    reg  [63:0]  fill_entry;
    reg          fill_valid;
    reg  [6:0]   fill_word;
    reg  [8:0]   group_count;
    reg          word_valid;
    wire         fill_accept;
    wire         fill_same;
    wire         fill_read_go;
    wire         fill_write_go;
    wire         fill_commit;
    wire [255:0] fill_merged;

    assign gs_wr_ready = fill_state == FILL_IDLE;
    assign fill_accept = gs_wr_valid & gs_wr_ready;
    assign fill_same = fill_valid & (fill_word == gs_wr_fn[13:7]);
    assign fill_read_go = (fill_state == FILL_READ) & ~word_valid;
    assign fill_write_go = (fill_state == FILL_WRITE) & ~word_valid;
    assign fill_commit = fill_state == FILL_WRITE_WAIT;

    // Load, write and commit one group start
    always @(posedge clk) begin
        if (rst) begin
            fill_state <= FILL_IDLE;
        end else begin
            case (fill_state)
                FILL_IDLE: begin
                    if (fill_accept)
                        fill_state <= fill_same ? FILL_WRITE : FILL_READ;
                end
                FILL_READ: begin
                    if (fill_read_go)
                        fill_state <= FILL_READ_WAIT;
                end
                FILL_READ_WAIT: begin
                    fill_state <= FILL_READ_DATA;
                end
                FILL_READ_DATA: begin
                    fill_state <= FILL_WRITE;
                end
                FILL_WRITE: begin
                    if (fill_write_go)
                        fill_state <= FILL_WRITE_WAIT;
                end
                default: begin
                    fill_state <= FILL_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (fill_accept) begin
            fill_fn <= gs_wr_fn;
            fill_entry <= gs_wr_entry;
        end
    end

    // Keep the old lap's entries of a word that the ring enters
    generate
        for (k = 0; k < 4; k = k + 1) begin : merge
            assign fill_merged[k*64 +: 64] = (fill_fn[6:5] == k) ? fill_entry : table_rdata[k*64 +: 64];
        end
    endgenerate

    always @(posedge clk) begin
        // A case keeps each part-select constant, which every reader of the
        // RTL builds alike.
        if (fill_accept & fill_same) begin
            case (gs_wr_fn[6:5])
                2'd0: fill_data[63:0] <= gs_wr_entry;
                2'd1: fill_data[127:64] <= gs_wr_entry;
                2'd2: fill_data[191:128] <= gs_wr_entry;
                default: fill_data[255:192] <= gs_wr_entry;
            endcase
        end else if (fill_state == FILL_READ_DATA)
            fill_data <= fill_merged;
    end

    always @(posedge clk) begin
        if (rst)
            fill_valid <= 1'b0;
        else if (fill_state == FILL_READ_DATA)
            fill_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (fill_state == FILL_READ_DATA)
            fill_word <= fill_fn[13:7];
    end

    // Commit only after the word is written, so the table is never behind the summary.
    always @(posedge clk) begin
        if (rst)
            group_count <= 9'd0;
        else if (fill_commit)
            group_count <= fill_fn[13:5] + 9'd1;
    end

    // Accept a hole
    reg          busy;
    reg  [31:0]  hole_start;
    reg  [31:0]  hole_end;
    reg  [8:0]   search_groups;
    reg  [1:0]   fifo_count;
    wire         accept;
    wire [5:0]   search_word;

    assign req_ready = ~busy & (fifo_count != DEPTH);
    assign accept = req_valid & req_ready;

    always @(posedge clk) begin
        if (accept) begin
            hole_start <= req_start;
            hole_end <= req_end;
            search_groups <= group_count;
        end
    end

    // Compare the hole start with the summary in the accepting cycle
    summary_search u_summary (
        .clk(clk),
        .rst(rst),
        .commit_valid(fill_commit & (fill_fn[6:5] == 2'd0)),
        .commit_word(fill_fn[12:7]),
        .commit_lap(fill_fn[13]),
        .commit_seq(fill_entry[25:0]),
        .oldest_word(word_oldest),
        .newest_word(word_newest),
        .words_wrap(words_wrap),
        .ring_empty(ring_empty),
        .search_valid(accept),
        .search_key(req_start[25:0]),
        .search_word(search_word)
    );

    // Step the search pipeline
    reg          table_valid;
    reg          group_valid;
    reg          row_valid;
    wire         search_fire;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            table_valid <= 1'b0;
            group_valid <= 1'b0;
        end else begin
            word_valid <= accept;
            table_valid <= word_valid;
            group_valid <= table_valid;
        end
    end

    always @(posedge clk) begin
        if (rst)
            row_valid <= 1'b0;
        else if (group_valid)
            row_valid <= 1'b1;
        else if (search_fire)
            row_valid <= 1'b0;
    end

    // Read the chosen word, lookup before ingest
    always @(posedge clk) begin
        if (rst) begin
            table_ce <= 1'b0;
            table_we <= 1'b0;
        end else begin
            table_ce <= word_valid | fill_read_go | fill_write_go;
            table_we <= fill_write_go;
        end
    end

    always @(posedge clk) begin
        if (word_valid)
            table_addr <= search_word;
        else if (fill_read_go | fill_write_go)
            table_addr <= fill_fn[12:7];
    end

    // Place the word's four groups in the live range while the table reads
    reg  [5:0]  table_word;
    reg  [3:0]  entry_live;
    reg  [3:0]  entry_newer;
    reg  [3:0]  entry_lap;
    reg  [7:0]  entry_position;
    reg  [8:0]  entry_group;
    reg         entry_past_oldest;
    reg         entry_to_newest;

    always @(posedge clk) begin
        if (word_valid)
            table_word <= search_word;
    end

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            entry_position = {table_word, i[1:0]};
            entry_lap[i] = (entry_position < search_groups[7:0]) ? search_groups[8] : ~search_groups[8];
            entry_group = {entry_lap[i], entry_position};
            entry_past_oldest = entry_group >= group_oldest;
            entry_to_newest = entry_group <= group_newest;
            if (groups_wrap)
                entry_live[i] = ~ring_empty & (entry_past_oldest | entry_to_newest);
            else
                entry_live[i] = ~ring_empty & entry_past_oldest & entry_to_newest;
            entry_newer[i] = entry_lap[i] ^ group_oldest[8];
        end
    end

    reg  [5:0]  group_word;
    reg  [3:0]  group_live;
    reg  [3:0]  group_newer;
    reg  [3:0]  group_lap;
    reg  [8:0]  group_fallback;

    always @(posedge clk) begin
        if (table_valid) begin
            group_word <= table_word;
            group_live <= entry_live;
            group_newer <= entry_newer;
            group_lap <= entry_lap;
            group_fallback <= group_oldest;
        end
    end

    // Compare the hole start with the four group starts
    wire [3:0] group_found;

    generate
        for (k = 0; k < 4; k = k + 1) begin : group
            wire [25:0] distance;

            assign distance = hole_start[25:0] - table_rdata[k*64 +: 26];
            assign group_found[k] = group_live[k] & ~distance[25];
        end
    endgenerate

    reg  [5:0]  row_word;
    reg  [3:0]  row_found;
    reg  [3:0]  row_newer;
    reg  [3:0]  row_lap;
    reg  [8:0]  row_fallback;

    always @(posedge clk) begin
        if (group_valid) begin
            row_word <= group_word;
            row_found <= group_found;
            row_newer <= group_newer;
            row_lap <= group_lap;
            row_fallback <= group_fallback;
        end
    end

    // Take the last group in ring order whose start is at or below the hole start
    wire [3:0] newer_found;
    wire [3:0] older_found;
    wire [3:0] candidates;
    reg  [1:0] pick;
    wire [8:0] chosen_group;
    wire [8:0] after_known;
    wire       uncertain;

    assign newer_found = row_found & row_newer;
    assign older_found = row_found & ~row_newer;
    assign candidates = (|newer_found) ? newer_found : older_found;

    always @(*) begin
        pick = 2'd0;
        for (i = 1; i < 4; i = i + 1) begin
            if (candidates[i])
                pick = i[1:0];
        end
    end

    // Fall back to the oldest live group, because an old-lap group whose start was overwritten
    // is always the oldest.
    assign chosen_group = (|row_found) ? {row_lap[pick], row_word, pick} : row_fallback;

    // Mark the search uncertain when the next group is indexed but not yet committed, because the
    // row's last frame may then end below the key.
    assign after_known = chosen_group + 9'd1 - search_groups;
    assign uncertain = ~after_known[8] & (chosen_group != group_newest);

    // Hold the walk state
    reg          direct_valid;
    reg  [12:0]  direct_pos;
    reg          search_wait;
    reg          certain;
    reg          walking;
    reg          draining;
    reg          restart;
    reg  [13:0]  walk_fn;
    reg  [13:0]  expect_fn;
    reg  [1:0]   inflight;
    wire         direct_fire;

    // Request searches and direct reads
    assign lk_req_valid = row_valid | direct_valid;
    assign lk_req_search = row_valid;
    assign lk_req_row = row_valid ? chosen_group[7:0] : direct_pos[12:5];
    assign lk_req_slot = direct_pos[4:0];
    assign lk_req_key = hole_start;
    assign search_fire = row_valid & lk_req_ready;
    assign direct_fire = direct_valid & lk_req_ready;

    always @(posedge clk) begin
        if (search_fire)
            certain <= ~uncertain;
    end

    // Sort the answers from the index
    wire search_answer;
    wire direct_answer;
    wire fast;
    wire fast_through;
    wire fast_push;
    wire slow;

    assign search_answer = lk_rsp_valid & search_wait;
    assign direct_answer = lk_rsp_valid & ~search_wait;
    assign fast = search_answer & lk_rsp_found & certain;
    assign fast_through = fast & (fifo_count == 2'd0);
    assign fast_push = fast & ~((fifo_count == 2'd0) & rq_ready);
    assign slow = search_answer & lk_rsp_found & ~certain;

    always @(posedge clk) begin
        if (rst)
            search_wait <= 1'b0;
        else if (search_fire)
            search_wait <= 1'b1;
        else if (lk_rsp_valid)
            search_wait <= 1'b0;
    end

    // Check the frame against the hole end and its lap
    reg          check1_valid;
    reg          check1_live;
    reg  [13:0]  check1_expect;
    reg  [63:0]  check1_entry;
    wire         check_load;

    assign check_load = slow | direct_answer;

    always @(posedge clk) begin
        if (rst)
            check1_valid <= 1'b0;
        else
            check1_valid <= check_load;
    end

    always @(posedge clk) begin
        if (check_load) begin
            check1_live <= lk_rsp_found & (search_wait | (lk_rsp_fn == expect_fn));
            check1_expect <= expect_fn;
            check1_entry <= lk_rsp_entry;
        end
    end

    wire [25:0] past_end;
    wire [25:0] start_offset;
    wire [12:0] frame_span;
    wire [13:0] lag;

    assign past_end = check1_entry[25:0] - hole_end[25:0];
    assign start_offset = hole_start[25:0] - check1_entry[25:0];
    assign frame_span = {1'b0, check1_entry[43:32]} + 13'd28;
    assign lag = free_count - check1_expect;

    // Check the hole start against the frame end, then decide
    reg          check2_valid;
    reg          check2_live;
    reg          check2_before_end;
    reg          check2_behind;
    reg  [25:0]  check2_start_offset;
    reg  [12:0]  check2_span;
    reg  [63:0]  check2_entry;

    always @(posedge clk) begin
        if (rst)
            check2_valid <= 1'b0;
        else
            check2_valid <= check1_valid;
    end

    always @(posedge clk) begin
        if (check1_valid) begin
            check2_live <= check1_live;
            check2_before_end <= past_end[25];
            check2_behind <= (lag != 14'd0) & ~lag[13];
            check2_start_offset <= start_offset;
            check2_span <= frame_span;
            check2_entry <= check1_entry;
        end
    end

    wire        holds_start;
    wire        take;
    wire        finish;
    wire        jump;
    wire        drain_done;

    // Find whether the frame ends above the hole start, at seq_start + 28 + length
    assign holds_start = check2_start_offset[25]
                       | ((check2_start_offset[24:13] == 12'd0) & (check2_start_offset[12:0] < check2_span));
    assign take = check2_valid & ~draining & check2_live & check2_before_end & holds_start;
    assign finish = check2_valid & ~draining & ~(check2_live & check2_before_end);
    assign jump = finish & ~check2_live & check2_behind;
    assign drain_done = draining & (inflight == 2'd0) & ~direct_valid;

    // Keep requesting frames ahead of the checks
    wire [2:0] held;
    wire       issue;

    assign held = {1'b0, inflight} + {1'b0, fifo_count} + {2'b00, direct_valid};
    assign issue = walking & ~draining & (~direct_valid | lk_req_ready) & (held < {1'b0, DEPTH});

    always @(posedge clk) begin
        if (rst)
            direct_valid <= 1'b0;
        else if (issue)
            direct_valid <= 1'b1;
        else if (direct_fire)
            direct_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (issue)
            direct_pos <= walk_fn[12:0];
    end

    // Start the walk after the frame holding the hole start, or at the oldest live frame
    always @(posedge clk) begin
        if (search_answer)
            walk_fn <= lk_rsp_found ? lk_rsp_fn + 14'd1 : free_count;
        else if (drain_done & restart)
            walk_fn <= free_count;
        else if (issue)
            walk_fn <= walk_fn + 14'd1;
    end

    always @(posedge clk) begin
        if (search_answer)
            expect_fn <= lk_rsp_found ? lk_rsp_fn + 14'd1 : free_count;
        else if (drain_done & restart)
            expect_fn <= free_count;
        else if (direct_answer)
            expect_fn <= expect_fn + 14'd1;
    end

    always @(posedge clk) begin
        if (rst)
            inflight <= 2'd0;
        else if ((direct_fire | slow) & ~check2_valid)
            inflight <= inflight + 2'd1;
        else if (~(direct_fire | slow) & check2_valid)
            inflight <= inflight - 2'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            walking <= 1'b0;
            draining <= 1'b0;
            restart <= 1'b0;
        end else if (search_answer) begin
            walking <= 1'b1;
        end else if (finish) begin
            walking <= 1'b0;
            draining <= 1'b1;
            restart <= jump;
        end else if (drain_done) begin
            walking <= restart;
            draining <= 1'b0;
            restart <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else if (accept)
            busy <= 1'b1;
        else if (drain_done & ~restart)
            busy <= 1'b0;
    end

    // Buffer the descriptors
    reg  [63:0]  fifo_entry0;
    reg  [63:0]  fifo_entry1;
    reg  [63:0]  fifo_entry2;
    reg  [1:0]   fifo_head;
    reg  [1:0]   fifo_tail;
    wire         push;
    wire         pop;
    wire [63:0]  push_entry;
    wire [1:0]   head_next;
    wire [1:0]   tail_next;
    reg  [63:0]  head_entry;

    assign push = fast_push | take;
    assign pop = (fifo_count != 2'd0) & rq_ready;
    assign push_entry = fast_push ? lk_rsp_entry : check2_entry;
    assign head_next = (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
    assign tail_next = (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 2'd0;
        end else begin
            if (pop)
                fifo_head <= head_next;
            if (push)
                fifo_tail <= tail_next;
            if (push & ~pop)
                fifo_count <= fifo_count + 2'd1;
            else if (pop & ~push)
                fifo_count <= fifo_count - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (push & (fifo_tail == 2'd0))
            fifo_entry0 <= push_entry;
        if (push & (fifo_tail == 2'd1))
            fifo_entry1 <= push_entry;
        if (push & (fifo_tail == 2'd2))
            fifo_entry2 <= push_entry;
    end

    always @(*) begin
        case (fifo_head)
            2'd1: head_entry = fifo_entry1;
            2'd2: head_entry = fifo_entry2;
            default: head_entry = fifo_entry0;
        endcase
    end

    // Hand on descriptors, the first one straight from the index
    assign rq_valid = (fifo_count != 2'd0) | fast_through;
    assign rq_desc = (fifo_count != 2'd0) ? head_entry : lk_rsp_entry;

endmodule
