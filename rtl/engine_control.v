// ---------------------------------------------------------------------------
// engine_control.v
// Block timing, inverse pass launch and product reads
// ---------------------------------------------------------------------------

module engine_control #(
    parameter       READ_LATENCY = 2,
    parameter [8:0] FILE_FIRST   = 498
) (
    input        clk,
    input        rst_n,
    input        enable,
    input        in_valid,
    input        in_first,
    output       fft_first,
    output       fft_live,
    output       fft_inverse,
    output       inverse_select,
    output       product_read,
    output [8:0] product_read_address,
    output       file_read,
    output [8:0] file_index
);

    localparam [10:0] INVERSE_START = 11'd1024;
    localparam [10:0] READ_FIRST    = INVERSE_START - READ_LATENCY;
    localparam [10:0] READ_LAST     = READ_FIRST + 11'd511;
    localparam [10:0] LAST_CYCLE    = 11'd1535;

    reg  [10:0] block_cycle;
    reg         running;
    reg         file_read_reg;
    wire        block_start;
    wire        inverse_start;
    wire [10:0] next_cycle;
    wire [8:0]  read_index;
    reg  [8:0]  read_reversed;
    reg  [8:0]  next_reversed;
    reg  [8:0]  select_reversed;

    integer i;

    // Block cycle counter, cycle 0 is the in_first cycle
    // A disable abandons the block at once, so that a block arriving any
    // time after the next enable finds the engine idle.
    assign block_start = in_valid & in_first;
    assign next_cycle  = block_cycle + 11'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_cycle <= 11'd0;
            running     <= 1'b0;
        end else if (!enable) begin
            running     <= 1'b0;
        end else if (block_start) begin
            block_cycle <= 11'd1;
            running     <= 1'b1;
        end else if (running) begin
            block_cycle <= next_cycle;
            if (block_cycle == LAST_CYCLE) begin
                running <= 1'b0;
            end
        end
    end

    // Inverse pass
    // Product j enters the FFT in cycle 1024 + j, the slot that forward
    // sample 1024 + j would take, so the next block can start at 1536.
    assign inverse_select = running & block_cycle[10];
    assign inverse_start  = running & (block_cycle == INVERSE_START);

    assign fft_first   = block_start | inverse_start;
    assign fft_live    = enable & (block_start | running);
    assign fft_inverse = ~block_start;

    // Product reads in bit-reversed order
    assign product_read = running & (block_cycle >= READ_FIRST) & (block_cycle <= READ_LAST);
    assign read_index   = block_cycle[8:0] - READ_FIRST[8:0];

    always @(*) begin
        for (i = 0; i < 9; i = i + 1) begin
            read_reversed[i]   = read_index[8-i];
            next_reversed[i]   = next_cycle[8-i];
            select_reversed[i] = block_cycle[8-i];
        end
    end

    assign product_read_address = read_reversed;

    // Register file select, one cycle ahead of the product it picks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            file_read_reg <= 1'b0;
        end else begin
            file_read_reg <= (next_reversed >= FILE_FIRST);
        end
    end

    // Word 0 of the file holds the last product
    assign file_read  = file_read_reg;
    assign file_index = 9'd511 - select_reversed;

endmodule
