// Resend descriptor queue

module resend_queue (
    input  wire        clk,
    input  wire        rst,

    input  wire        enq_valid,
    output wire        enq_ready,
    input  wire [63:0] enq_desc,

    output wire        deq_valid,
    input  wire        deq_ready,
    output wire [63:0] deq_desc
);

    // Input register
    // A descriptor always leaves it in the next cycle, so enq_valid drives
    // nothing but this register.
    reg         in_valid;
    reg  [63:0] in_desc;

    // Descriptors past the input register, 0 to 256
    reg  [8:0]  count;

    // Descriptors held in the SRAM
    reg  [8:0]  ram_count;
    reg         ram_filled;
    reg  [7:0]  write_ptr;
    reg  [7:0]  read_ptr;

    // SRAM inputs, each straight from a flop
    reg         ram_ce;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [63:0] ram_wdata;
    wire [63:0] ram_rdata;

    // Read data valid on ram_rdata
    reg         ram_arrive;

    // Prefetch of four descriptors
    reg  [63:0] prefetch [0:3];
    reg  [1:0]  prefetch_head;
    reg  [1:0]  prefetch_tail;
    reg  [2:0]  prefetch_count;

    wire        ram_reading;
    wire [2:0]  prefetch_claimed;
    wire        deq_fire;
    wire        bypass;
    wire        write_go;
    wire        read_go;
    wire        prefetch_push;

    // Take a descriptor while the queue holds fewer than 256
    assign enq_ready = ~count[8] & ~(in_valid & (count == 9'd255));

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= enq_valid & enq_ready;
    end

    always @(posedge clk) begin
        if (enq_valid & enq_ready)
            in_desc <= enq_desc;
    end

    assign deq_valid = prefetch_count != 3'd0;
    assign deq_desc = prefetch[prefetch_head];
    assign deq_fire = deq_valid & deq_ready;

    // Go straight to the prefetch while nothing older is in the SRAM
    assign ram_reading = ram_ce & ~ram_we;
    assign bypass = ~ram_filled & ~ram_reading & ~ram_arrive & ~prefetch_count[2];

    // Claim prefetch room for reads in flight
    assign prefetch_claimed = prefetch_count + {2'b00, ram_reading} + {2'b00, ram_arrive};

    // Give writes the port first
    // Only the lookup writes, at most one descriptor every few cycles in a
    // walk, so reads still keep the prefetch full.
    assign write_go = in_valid & ~bypass;
    assign read_go = ~write_go & ram_filled & ~prefetch_claimed[2];

    assign prefetch_push = (in_valid & bypass) | ram_arrive;

    // Count the queue
    always @(posedge clk) begin
        if (rst)
            count <= 9'd0;
        else if (in_valid & ~deq_fire)
            count <= count + 9'd1;
        else if (deq_fire & ~in_valid)
            count <= count - 9'd1;
    end

    // Count the SRAM part
    always @(posedge clk) begin
        if (rst)
            ram_count <= 9'd0;
        else if (write_go)
            ram_count <= ram_count + 9'd1;
        else if (read_go)
            ram_count <= ram_count - 9'd1;
    end

    always @(posedge clk) begin
        if (rst)
            ram_filled <= 1'b0;
        else if (write_go | read_go)
            ram_filled <= write_go | (ram_count[8:1] != 8'd0);
    end

    always @(posedge clk) begin
        if (rst)
            write_ptr <= 8'd0;
        else if (write_go)
            write_ptr <= write_ptr + 8'd1;
    end

    always @(posedge clk) begin
        if (rst)
            read_ptr <= 8'd0;
        else if (read_go)
            read_ptr <= read_ptr + 8'd1;
    end

    // Drive the SRAM
    always @(posedge clk) begin
        if (rst)
            ram_ce <= 1'b0;
        else
            ram_ce <= write_go | read_go;
    end

    always @(posedge clk) begin
        if (write_go | read_go) begin
            ram_we <= write_go;
            ram_addr <= write_go ? write_ptr : read_ptr;
        end
    end

    always @(posedge clk) begin
        if (write_go)
            ram_wdata <= in_desc;
    end

    always @(posedge clk) begin
        if (rst)
            ram_arrive <= 1'b0;
        else
            ram_arrive <= ram_reading;
    end

    sram_256x64 u_fifo (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(ram_wdata),
        .rdata(ram_rdata)
    );

    // Fill the prefetch
    always @(posedge clk) begin
        if (prefetch_push)
            prefetch[prefetch_tail] <= ram_arrive ? ram_rdata : in_desc;
    end

    always @(posedge clk) begin
        if (rst)
            prefetch_tail <= 2'd0;
        else if (prefetch_push)
            prefetch_tail <= prefetch_tail + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            prefetch_head <= 2'd0;
        else if (deq_fire)
            prefetch_head <= prefetch_head + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            prefetch_count <= 3'd0;
        else if (prefetch_push != deq_fire)
            prefetch_count <= prefetch_push ? prefetch_count + 3'd1 : prefetch_count - 3'd1;
    end

endmodule
