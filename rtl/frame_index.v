// Frame index

module frame_index (
    input  wire         clk,
    input  wire         rst,

    input  wire         idx_wr_valid,
    output wire         idx_wr_ready,
    input  wire [13:0]  idx_wr_fn,
    input  wire [63:0]  idx_wr_entry,

    input  wire         lk_req_valid,
    output wire         lk_req_ready,
    input  wire [7:0]   lk_req_row,
    input  wire         lk_req_search,
    input  wire [31:0]  lk_req_key,
    input  wire [4:0]   lk_req_slot,
    output wire         lk_rsp_valid,
    output wire         lk_rsp_found,
    output wire [13:0]  lk_rsp_fn,
    output wire [63:0]  lk_rsp_entry,

    input  wire         cr_req_valid,
    output wire         cr_req_ready,
    input  wire [13:0]  cr_req_fn,
    output reg          cr_rsp_valid,
    output reg  [63:0]  cr_rsp_entry,

    input  wire [13:0]  new_count,
    input  wire [13:0]  free_count
);

    genvar k;
    integer i;

    // Hold the even entry and the word waiting for its bank
    reg          even_valid;
    reg  [12:0]  even_pos;
    reg  [63:0]  even_entry;
    reg          pend_valid;
    reg          pend_issued;
    reg  [3:0]   pend_bank;
    reg  [7:0]   pend_row;
    reg  [127:0] pend_word;

    wire write_even;
    wire write_fire;

    // Take an odd entry only after the previous word is written, so a lookup can still gather
    // from that word.
    assign write_even = ~idx_wr_fn[0];
    assign idx_wr_ready = write_even ? ~even_valid : ~pend_valid;
    assign write_fire = idx_wr_valid & idx_wr_ready;

    // Claim each bank, lookup first, then the write, then credits
    wire [15:0] lookup_claim;
    wire [15:0] write_claim;
    wire [15:0] credit_claim;
    wire        write_go;
    wire [3:0]  credit_bank;
    wire        credit_go;

    assign lk_req_ready = 1'b1;
    assign write_go = pend_valid & ~pend_issued & ~lookup_claim[pend_bank];
    assign credit_bank = cr_req_fn[4:1];
    assign cr_req_ready = ~lookup_claim[credit_bank] & ~(write_go & (pend_bank == credit_bank));
    assign credit_go = cr_req_valid & cr_req_ready;

    // Pair an even entry with its odd partner
    always @(posedge clk) begin
        if (rst)
            even_valid <= 1'b0;
        else if (write_fire)
            even_valid <= write_even;
    end

    always @(posedge clk) begin
        if (write_fire & write_even) begin
            even_pos <= idx_wr_fn[12:0];
            even_entry <= idx_wr_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pend_valid <= 1'b0;
            pend_issued <= 1'b0;
        end else if (write_fire & ~write_even) begin
            pend_valid <= 1'b1;
        end else if (pend_issued) begin
            pend_valid <= 1'b0;
            pend_issued <= 1'b0;
        end else if (write_go) begin
            pend_issued <= 1'b1;
        end
    end

    // Change the word only after its write, because it drives the write bus of every bank.
    always @(posedge clk) begin
        if (write_fire & ~write_even) begin
            pend_bank <= idx_wr_fn[4:1];
            pend_row <= idx_wr_fn[12:5];
            pend_word <= {idx_wr_entry, even_entry};
        end
    end

    // Drive the banks
    wire [16*128-1:0] bank_rdata;
    wire [15:0]       pend_hit;
    wire [15:0]       even_hit;

    generate
        for (k = 0; k < 16; k = k + 1) begin : bank
            reg        ce;
            reg        we;
            reg  [7:0] addr;

            assign lookup_claim[k] = lk_req_valid & (lk_req_search | (lk_req_slot[4:1] == k));
            assign write_claim[k] = write_go & (pend_bank == k);
            assign credit_claim[k] = credit_go & (credit_bank == k);

            // Load the port flops
            always @(posedge clk) begin
                if (rst) begin
                    ce <= 1'b0;
                    we <= 1'b0;
                end else begin
                    ce <= lookup_claim[k] | write_claim[k] | credit_claim[k];
                    we <= write_claim[k];
                end
            end

            always @(posedge clk) begin
                if (lookup_claim[k])
                    addr <= lk_req_row;
                else if (write_claim[k])
                    addr <= pend_row;
                else if (credit_claim[k])
                    addr <= cr_req_fn[12:5];
            end

            // Find newer data than the array holds for this read
            assign pend_hit[k] = pend_valid & (pend_bank == k) & (addr == pend_row);
            assign even_hit[k] = even_valid & (even_pos[4:1] == k) & (addr == even_pos[12:5]);

            sram_256x128 u_bank (
                .clk(clk),
                .ce(ce),
                .we(we),
                .addr(addr),
                .wdata(pend_word),
                .rdata(bank_rdata[k*128 +: 128])
            );
        end
    endgenerate

    // Register the counts next to the array, because ingest and the credit walk sit at the west
    // edge.
    reg  [13:0] new_copy;
    reg  [13:0] free_copy;

    always @(posedge clk) begin
        new_copy <= new_count;
        free_copy <= free_count;
    end

    // Track requests while the banks read
    reg          s1_valid;
    reg          s1_search;
    reg  [7:0]   s1_row;
    reg  [4:0]   s1_slot;
    reg  [25:0]  s1_key;
    reg  [15:0]  s1_banks;
    reg          c1_valid;
    reg  [3:0]   c1_bank;
    reg          c1_half;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            c1_valid <= 1'b0;
        end else begin
            s1_valid <= lk_req_valid;
            c1_valid <= credit_go;
        end
    end

    always @(posedge clk) begin
        if (lk_req_valid) begin
            s1_search <= lk_req_search;
            s1_row <= lk_req_row;
            s1_slot <= lk_req_slot;
            s1_key <= lk_req_key[25:0];
            s1_banks <= lookup_claim;
        end
    end

    always @(posedge clk) begin
        if (credit_go) begin
            c1_bank <= credit_bank;
            c1_half <= cr_req_fn[0];
        end
    end

    // Place the row in the live range
    wire        range_empty;
    wire        range_full;
    wire        range_wraps;
    reg  [31:0] free_after;
    reg  [31:0] new_before;
    reg  [31:0] free_first;

    assign range_empty = new_copy == free_copy;
    assign range_full = (new_copy[12:0] == free_copy[12:0]) & (new_copy[13] != free_copy[13]);
    assign range_wraps = free_copy[12:0] > new_copy[12:0];

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            free_after[i] = i >= free_copy[4:0];
            new_before[i] = i < new_copy[4:0];
            free_first[i] = i == free_copy[4:0];
        end
    end

    // Compare the key with the entries that the banks do not hold yet
    wire [25:0] pend_low_distance;
    wire [25:0] pend_high_distance;
    wire [25:0] even_distance;
    reg  [31:0] bypass;
    reg  [31:0] bypass_le;
    reg  [31:0] bypass_even;

    assign pend_low_distance = s1_key - pend_word[25:0];
    assign pend_high_distance = s1_key - pend_word[89:64];
    assign even_distance = s1_key - even_entry[25:0];

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            bypass[2*i] = pend_hit[i] | even_hit[i];
            bypass[2*i+1] = pend_hit[i];
            bypass_le[2*i] = even_hit[i] ? ~even_distance[25] : ~pend_low_distance[25];
            bypass_le[2*i+1] = ~pend_high_distance[25];
            bypass_even[2*i] = even_hit[i];
            bypass_even[2*i+1] = 1'b0;
        end
    end

    // Track requests while the read data arrives
    // Copy the key once for each column pair, because one register cannot reach all 32 compares
    // across the array in time.
    reg          s2_valid;
    reg          s2_search;
    reg  [7:0]   s2_row;
    reg  [4:0]   s2_slot;
    reg  [103:0] s2_key;
    reg  [15:0]  s2_banks;
    reg          s2_empty;
    reg          s2_full;
    reg          s2_wraps;
    reg          s2_lap;
    reg          s2_past_free;
    reg          s2_at_free;
    reg          s2_before_new;
    reg          s2_at_new;
    reg  [31:0]  s2_free_after;
    reg  [31:0]  s2_new_before;
    reg  [31:0]  s2_free_first;
    reg  [31:0]  s2_bypass;
    reg  [31:0]  s2_bypass_le;
    reg  [31:0]  s2_bypass_even;
    reg          c2_valid;
    reg  [3:0]   c2_bank;
    reg          c2_half;
    reg          c2_from_pend;
    reg          c2_from_even;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            c2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            c2_valid <= c1_valid;
        end
    end

    always @(posedge clk) begin
        if (s1_valid) begin
            s2_search <= s1_search;
            s2_row <= s1_row;
            s2_slot <= s1_slot;
            s2_key <= {4{s1_key}};
            s2_banks <= s1_banks;
            s2_empty <= range_empty;
            s2_full <= range_full;
            s2_wraps <= range_wraps;
            s2_lap <= free_copy[13];
            s2_past_free <= s1_row > free_copy[12:5];
            s2_at_free <= s1_row == free_copy[12:5];
            s2_before_new <= s1_row < new_copy[12:5];
            s2_at_new <= s1_row == new_copy[12:5];
            s2_free_after <= free_after;
            s2_new_before <= new_before;
            s2_free_first <= free_first;
            s2_bypass <= bypass;
            s2_bypass_le <= bypass_le;
            s2_bypass_even <= bypass_even;
        end
    end

    always @(posedge clk) begin
        if (c1_valid) begin
            c2_bank <= c1_bank;
            c2_half <= c1_half;
            c2_from_pend <= pend_hit[c1_bank];
            c2_from_even <= even_hit[c1_bank] & ~c1_half;
        end
    end

    // Compare every live start with the key, next to its bank
    // Cut the compare into three groups below the top bit, because the read data leaves time for
    // no more than a 9-bit compare before its register. The groups are joined in the next cycle.
    wire [31:0] low_ge;
    wire [31:0] middle_gt;
    wire [31:0] middle_eq;
    wire [31:0] high_gt;
    wire [31:0] high_eq;
    wire [31:0] top_differs;
    wire [31:0] by_flag;
    wire [31:0] by_compare;
    wire [31:0] slot_wrapped;
    wire [31:0] slot_first;

    generate
        for (k = 0; k < 32; k = k + 1) begin : compare
            wire [25:0] key;
            wire [25:0] start_seq;
            wire        from_free;
            wire        to_new;
            wire        live;

            assign key = s2_key[(k / 8)*26 +: 26];
            assign start_seq = bank_rdata[k*64 +: 26];

            // Place the slot in the live range
            assign from_free = s2_past_free | (s2_at_free & s2_free_after[k]);
            assign to_new = s2_before_new | (s2_at_new & s2_new_before[k]);
            assign live = s2_full | (~s2_empty & (s2_wraps ? (from_free | to_new) : (from_free & to_new)));
            assign slot_wrapped[k] = ~from_free;
            assign slot_first[k] = s2_at_free ? s2_free_first[k] : (k == 0);

            // Compare the groups
            assign low_ge[k] = key[6:0] >= start_seq[6:0];
            assign middle_gt[k] = key[15:7] > start_seq[15:7];
            assign middle_eq[k] = key[15:7] == start_seq[15:7];
            assign high_gt[k] = key[24:16] > start_seq[24:16];
            assign high_eq[k] = key[24:16] == start_seq[24:16];
            assign top_differs[k] = key[25] ^ start_seq[25];

            // Take the bypass result, or the direct read's slot, in place of the compare
            assign by_compare[k] = s2_search & live & ~s2_bypass[k];
            assign by_flag[k] = s2_search ? (live & s2_bypass[k] & s2_bypass_le[k]) : (live & (s2_slot == k));
        end
    endgenerate

    // Hold the row for the gather
    reg          s3_valid;
    reg          s3_search;
    reg  [7:0]   s3_row;
    reg  [31:0]  s3_low_ge;
    reg  [31:0]  s3_middle_gt;
    reg  [31:0]  s3_middle_eq;
    reg  [31:0]  s3_high_gt;
    reg  [31:0]  s3_high_eq;
    reg  [31:0]  s3_top_differs;
    reg  [31:0]  s3_by_flag;
    reg  [31:0]  s3_by_compare;
    reg  [31:0]  s3_wrapped;
    reg  [31:0]  s3_start;
    reg          s3_lap;
    reg  [31:0]  s3_bypass;
    reg  [31:0]  s3_bypass_even;
    reg          c3_valid;
    reg  [3:0]   c3_bank;
    reg          c3_half;
    reg          c3_from_pend;
    reg          c3_from_even;
    reg  [63:0]  even_copy;
    reg  [16*128-1:0] read_word;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            c3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            c3_valid <= c2_valid;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            s3_search <= s2_search;
            s3_row <= s2_row;
            s3_low_ge <= low_ge;
            s3_middle_gt <= middle_gt;
            s3_middle_eq <= middle_eq;
            s3_high_gt <= high_gt;
            s3_high_eq <= high_eq;
            s3_top_differs <= top_differs;
            s3_by_flag <= by_flag;
            s3_by_compare <= by_compare;
            s3_wrapped <= slot_wrapped;
            s3_start <= slot_first;
            s3_lap <= s2_lap;
            s3_bypass <= s2_bypass;
            s3_bypass_even <= s2_bypass_even;
        end
    end

    always @(posedge clk) begin
        if (c2_valid) begin
            c3_bank <= c2_bank;
            c3_half <= c2_half;
            c3_from_pend <= c2_from_pend;
            c3_from_even <= c2_from_even;
        end
    end

    // Copy the even entry for a lookup or a credit read, because a new even frame can replace it
    // before the answer. The two readers never need different copies in one cycle.
    always @(posedge clk) begin
        if ((s2_valid & (|s2_bypass_even)) | (c2_valid & c2_from_even))
            even_copy <= even_entry;
    end

    // Hold each bank's read word next to the bank
    // Credit reads share these registers. A bank serves one read a cycle and the gather takes the
    // word in the next cycle, which no later read can reach.
    generate
        for (k = 0; k < 16; k = k + 1) begin : hold
            always @(posedge clk) begin
                if ((s2_valid & s2_banks[k]) | (c2_valid & (c2_bank == k)))
                    read_word[k*128 +: 128] <= bank_rdata[k*128 +: 128];
            end
        end
    endgenerate

    // Answer the credit walk from the held word
    reg  [127:0] credit_word;
    wire [63:0]  credit_read;

    always @(*) begin
        credit_word = read_word[127:0];
        for (i = 1; i < 16; i = i + 1) begin
            if (c3_bank == i)
                credit_word = read_word[i*128 +: 128];
        end
    end

    assign credit_read = c3_half ? credit_word[127:64] : credit_word[63:0];

    always @(posedge clk) begin
        if (rst)
            cr_rsp_valid <= 1'b0;
        else
            cr_rsp_valid <= c3_valid;
    end

    always @(posedge clk) begin
        if (c3_valid) begin
            if (c3_from_even)
                cr_rsp_entry <= even_copy;
            else if (c3_from_pend)
                cr_rsp_entry <= c3_half ? pend_word[127:64] : pend_word[63:0];
            else
                cr_rsp_entry <= credit_read;
        end
    end

    // Join the compare groups
    wire [31:0] key_ge;
    wire [31:0] match;

    assign key_ge = s3_high_gt | (s3_high_eq & (s3_middle_gt | (s3_middle_eq & s3_low_ge)));
    assign match = s3_by_flag | (s3_by_compare & (s3_top_differs ^ key_ge));

    // Select the last start at or below the key, in ring order from the row's oldest slot
    reg [31:0] select;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (s3_search)
                select[i] = match[i] & ~(match[(i + 1) % 32] & ~s3_start[(i + 1) % 32]);
            else
                select[i] = match[i];
        end
    end

    // Gather the selected entry within each column pair
    reg  [3:0]   pair_found;
    reg  [19:0]  pair_slot;
    reg  [3:0]   pair_wrapped;
    reg  [255:0] pair_entry;
    reg          from_even;
    reg          from_pend_low;
    reg          from_pend_high;
    wire [63:0]  bypass_entry;

    always @(*) begin
        pair_found = 4'd0;
        pair_slot = 20'd0;
        pair_wrapped = 4'd0;
        pair_entry = 256'd0;
        from_even = 1'b0;
        from_pend_low = 1'b0;
        from_pend_high = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            pair_found[i / 8] = pair_found[i / 8] | match[i];
            if (select[i]) begin
                pair_slot[(i / 8)*5 +: 5] = pair_slot[(i / 8)*5 +: 5] | i[4:0];
                pair_wrapped[i / 8] = pair_wrapped[i / 8] | s3_wrapped[i];
                if (~s3_bypass[i])
                    pair_entry[(i / 8)*64 +: 64] = pair_entry[(i / 8)*64 +: 64] | read_word[i*64 +: 64];
                else if (s3_bypass_even[i])
                    from_even = 1'b1;
                else if (i % 2 == 0)
                    from_pend_low = 1'b1;
                else
                    from_pend_high = 1'b1;
            end
        end
    end

    assign bypass_entry = ({64{from_even}} & even_copy)
                        | ({64{from_pend_low}} & pend_word[63:0])
                        | ({64{from_pend_high}} & pend_word[127:64]);

    // Register each pair's part next to the pair, then join the parts on the way to the lookup
    reg          s4_valid;
    reg  [7:0]   s4_row;
    reg          s4_lap;
    reg  [3:0]   s4_found;
    reg  [19:0]  s4_slot;
    reg  [3:0]   s4_wrapped;
    reg  [255:0] s4_entry;
    reg  [63:0]  s4_bypass_entry;

    always @(posedge clk) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_found <= {4{s3_valid}} & pair_found;
    end

    always @(posedge clk) begin
        if (s3_valid) begin
            s4_row <= s3_row;
            s4_lap <= s3_lap;
            s4_slot <= pair_slot;
            s4_wrapped <= pair_wrapped;
            s4_entry <= pair_entry;
            s4_bypass_entry <= bypass_entry;
        end
    end

    assign lk_rsp_valid = s4_valid;
    assign lk_rsp_found = |s4_found;
    assign lk_rsp_fn = {s4_lap ^ (|s4_wrapped), s4_row,
                        s4_slot[4:0] | s4_slot[9:5] | s4_slot[14:10] | s4_slot[19:15]};
    assign lk_rsp_entry = s4_entry[63:0] | s4_entry[127:64] | s4_entry[191:128] | s4_entry[255:192]
                        | s4_bypass_entry;

endmodule
