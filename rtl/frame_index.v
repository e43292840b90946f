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

    // Register the live range, one cycle behind the counts
    reg         range_empty;
    reg         range_full;
    reg         range_wraps;
    reg         range_lap;
    reg  [7:0]  free_row;
    reg  [7:0]  new_row;
    reg  [31:0] free_after;
    reg  [31:0] new_before;
    reg  [31:0] free_first;

    always @(posedge clk) begin
        range_empty <= new_count == free_count;
        range_full <= (new_count[12:0] == free_count[12:0]) & (new_count[13] != free_count[13]);
        range_wraps <= free_count[12:0] > new_count[12:0];
        range_lap <= free_count[13];
        free_row <= free_count[12:5];
        new_row <= new_count[12:5];
        for (i = 0; i < 32; i = i + 1) begin
            free_after[i] <= i >= free_count[4:0];
            new_before[i] <= i < new_count[4:0];
            free_first[i] <= i == free_count[4:0];
        end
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

    // Place each slot of the row in the live range
    wire        row_past_free;
    wire        row_at_free;
    wire        row_before_new;
    wire        row_at_new;
    reg  [31:0] slot_from_free;
    reg  [31:0] slot_to_new;
    reg  [31:0] row_live;
    reg  [31:0] row_start;

    assign row_past_free = s1_row > free_row;
    assign row_at_free = s1_row == free_row;
    assign row_before_new = s1_row < new_row;
    assign row_at_new = s1_row == new_row;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            slot_from_free[i] = row_past_free | (row_at_free & free_after[i]);
            slot_to_new[i] = row_before_new | (row_at_new & new_before[i]);
            if (range_wraps)
                row_live[i] = slot_from_free[i] | slot_to_new[i];
            else
                row_live[i] = slot_from_free[i] & slot_to_new[i];
            row_live[i] = range_full | (~range_empty & row_live[i]);
            row_start[i] = row_at_free ? free_first[i] : (i == 0);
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
    reg          s2_valid;
    reg          s2_search;
    reg  [7:0]   s2_row;
    reg  [4:0]   s2_slot;
    reg  [25:0]  s2_key;
    reg  [15:0]  s2_banks;
    reg  [31:0]  s2_live;
    reg  [31:0]  s2_wrapped;
    reg  [31:0]  s2_start;
    reg          s2_lap;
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
            s2_key <= s1_key;
            s2_banks <= s1_banks;
            s2_live <= row_live;
            s2_wrapped <= ~slot_from_free;
            s2_start <= row_start;
            s2_lap <= range_lap;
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

    // Compare every start with the key
    wire [31:0] row_le;

    generate
        for (k = 0; k < 32; k = k + 1) begin : compare
            wire [25:0] start_seq;
            wire [25:0] distance;

            assign start_seq = bank_rdata[k*64 +: 26];
            assign distance = s2_key - start_seq;
            assign row_le[k] = s2_live[k] & (s2_bypass[k] ? s2_bypass_le[k] : ~distance[25]);
        end
    endgenerate

    // Pick the direct read's slot
    reg [31:0] slot_select;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1)
            slot_select[i] = s2_live[i] & (s2_slot == i);
    end

    // Hold the row for the gather
    reg          s3_valid;
    reg          s3_search;
    reg  [7:0]   s3_row;
    reg  [31:0]  s3_match;
    reg  [31:0]  s3_wrapped;
    reg  [31:0]  s3_start;
    reg          s3_lap;
    reg  [31:0]  s3_bypass;
    reg  [31:0]  s3_bypass_even;
    reg  [63:0]  s3_even_entry;
    reg  [16*128-1:0] row_word;

    always @(posedge clk) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            s3_search <= s2_search;
            s3_row <= s2_row;
            s3_match <= s2_search ? row_le : slot_select;
            s3_wrapped <= s2_wrapped;
            s3_start <= s2_start;
            s3_lap <= s2_lap;
            s3_bypass <= s2_bypass;
            s3_bypass_even <= s2_bypass_even;
        end
    end

    // Copy the even entry, because a new even frame can replace it before the gather.
    always @(posedge clk) begin
        if (s2_valid & (|s2_bypass_even))
            s3_even_entry <= even_entry;
    end

    generate
        for (k = 0; k < 16; k = k + 1) begin : hold
            always @(posedge clk) begin
                if (s2_valid & s2_banks[k])
                    row_word[k*128 +: 128] <= bank_rdata[k*128 +: 128];
            end
        end
    endgenerate

    // Answer the credit walk
    reg  [127:0] credit_word;
    wire [63:0]  credit_read;

    always @(*) begin
        credit_word = bank_rdata[127:0];
        for (i = 1; i < 16; i = i + 1) begin
            if (c2_bank == i)
                credit_word = bank_rdata[i*128 +: 128];
        end
    end

    assign credit_read = c2_half ? credit_word[127:64] : credit_word[63:0];

    always @(posedge clk) begin
        if (rst)
            cr_rsp_valid <= 1'b0;
        else
            cr_rsp_valid <= c2_valid;
    end

    always @(posedge clk) begin
        if (c2_valid) begin
            if (c2_from_even)
                cr_rsp_entry <= even_entry;
            else if (c2_from_pend)
                cr_rsp_entry <= c2_half ? pend_word[127:64] : pend_word[63:0];
            else
                cr_rsp_entry <= credit_read;
        end
    end

    // Select the last start at or below the key, in ring order from the row's oldest slot
    reg [31:0] select;
    reg [4:0]  select_slot;
    reg        select_wrapped;
    reg [63:0] select_entry;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (s3_search)
                select[i] = s3_match[i] & ~(s3_match[(i + 1) % 32] & ~s3_start[(i + 1) % 32]);
            else
                select[i] = s3_match[i];
        end
    end

    // Gather the selected entry
    reg         from_even;
    reg         from_pend_low;
    reg         from_pend_high;
    wire [63:0] bypass_entry;

    always @(*) begin
        select_slot = 5'd0;
        select_wrapped = 1'b0;
        select_entry = 64'd0;
        from_even = 1'b0;
        from_pend_low = 1'b0;
        from_pend_high = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            if (select[i]) begin
                select_slot = select_slot | i[4:0];
                select_wrapped = select_wrapped | s3_wrapped[i];
                if (~s3_bypass[i])
                    select_entry = select_entry | row_word[i*64 +: 64];
                else if (s3_bypass_even[i])
                    from_even = 1'b1;
                else if (i % 2 == 0)
                    from_pend_low = 1'b1;
                else
                    from_pend_high = 1'b1;
            end
        end
    end

    assign bypass_entry = ({64{from_even}} & s3_even_entry)
                        | ({64{from_pend_low}} & pend_word[63:0])
                        | ({64{from_pend_high}} & pend_word[127:64]);

    assign lk_rsp_valid = s3_valid;
    assign lk_rsp_found = s3_valid & (|s3_match);
    assign lk_rsp_fn = {s3_lap ^ select_wrapped, s3_row, select_slot};
    assign lk_rsp_entry = select_entry | bypass_entry;

endmodule
