// Group-start summary search

module summary_search (
    input  wire         clk,
    input  wire         rst,

    input  wire         commit_valid,
    input  wire [5:0]   commit_word,
    input  wire         commit_lap,
    input  wire [25:0]  commit_seq,

    input  wire [6:0]   oldest_word,
    input  wire [6:0]   newest_word,
    input  wire         words_wrap,
    input  wire         ring_empty,

    input  wire         search_valid,
    input  wire [25:0]  search_key,
    output wire [5:0]   search_word
);

    genvar k;
    integer i;

    // Hold each word's first group start and the lap that wrote it
    reg  [63:0]      word_lap;
    wire [64*26-1:0] word_seq;

    // Keep the old start of the word that the current lap is refilling
    reg              displaced_valid;
    reg              displaced_lap;
    reg  [5:0]       displaced_word;
    reg  [25:0]      displaced_seq;

    // Reset every lap bit to one, so a word never written sits one lap behind the ring.
    always @(posedge clk) begin
        if (rst)
            word_lap <= {64{1'b1}};
        else if (commit_valid)
            word_lap[commit_word] <= commit_lap;
    end

    always @(posedge clk) begin
        if (rst)
            displaced_valid <= 1'b0;
        else if (commit_valid)
            displaced_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (commit_valid) begin
            displaced_lap <= word_lap[commit_word];
            displaced_word <= commit_word;
            displaced_seq <= word_seq[commit_word*26 +: 26];
        end
    end

    // Compare the key with every live word
    // Each compare is split at bit 13 and finished in the next cycle, so the fan-out of the key
    // and the compare fit in one cycle. With a borrow from the low half the high half must be
    // strictly greater, which needs no second subtractor because live values lie within 2^25.
    wire [63:0] found;
    wire [63:0] next_in_ring;
    reg         displaced_low_borrow;
    reg         displaced_found_high;
    reg         displaced_found_borrow;
    reg  [5:0]  found_displaced_word;
    wire        found_displaced;

    generate
        for (k = 0; k < 64; k = k + 1) begin : entry
            localparam [5:0] POSITION = k;
            reg  [25:0] seq;
            reg         low_borrow;
            reg         found_high;
            reg         found_borrow;
            reg         next_here;
            wire [6:0]  word;
            wire        past_oldest;
            wire        to_newest;
            wire        live;
            wire [12:0] high_distance;

            always @(posedge clk) begin
                if (commit_valid & (commit_word == k))
                    seq <= commit_seq;
            end

            assign word_seq[k*26 +: 26] = seq;
            assign word = {word_lap[k], POSITION};
            assign past_oldest = word >= oldest_word;
            assign to_newest = word <= newest_word;
            assign live = ~ring_empty & (words_wrap ? (past_oldest | to_newest) : (past_oldest & to_newest));
            assign high_distance = search_key[25:13] - seq[25:13];

            always @(posedge clk) begin
                if (search_valid) begin
                    low_borrow <= search_key[12:0] < seq[12:0];
                    found_high <= live & ~high_distance[12];
                    found_borrow <= live & ~high_distance[12] & (search_key[25:13] != seq[25:13]);
                    next_here <= word_lap[(k + 1) % 64] == (word_lap[k] ^ (k == 63));
                end
            end

            assign found[k] = low_borrow ? found_borrow : found_high;
            assign next_in_ring[k] = next_here;
        end
    endgenerate

    wire [6:0]  displaced_full;
    wire        displaced_past_oldest;
    wire        displaced_to_newest;
    wire        displaced_live;
    wire [12:0] displaced_distance;

    assign displaced_full = {displaced_lap, displaced_word};
    assign displaced_past_oldest = displaced_full >= oldest_word;
    assign displaced_to_newest = displaced_full <= newest_word;
    assign displaced_live = displaced_valid & ~ring_empty
                          & (words_wrap ? (displaced_past_oldest | displaced_to_newest)
                                        : (displaced_past_oldest & displaced_to_newest));
    assign displaced_distance = search_key[25:13] - displaced_seq[25:13];

    always @(posedge clk) begin
        if (search_valid) begin
            displaced_low_borrow <= search_key[12:0] < displaced_seq[12:0];
            displaced_found_high <= displaced_live & ~displaced_distance[12];
            displaced_found_borrow <= displaced_live & ~displaced_distance[12]
                                      & (search_key[25:13] != displaced_seq[25:13]);
            found_displaced_word <= displaced_word;
        end
    end

    assign found_displaced = displaced_low_borrow ? displaced_found_borrow : displaced_found_high;

    // Take the last word in ring order whose start is at or below the key
    reg [5:0] encoded;

    always @(*) begin
        encoded = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (found[i] & ~(found[(i + 1) % 64] & next_in_ring[i]))
                encoded = encoded | i[5:0];
        end
        if (found_displaced & ~(|found))
            encoded = found_displaced_word;
    end

    assign search_word = encoded;

endmodule
