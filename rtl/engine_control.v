// ---------------------------------------------------------------------------
// engine_control.v
// Block timing, inverse pass launch and product reads
// ---------------------------------------------------------------------------

module engine_control #(
    parameter READ_LATENCY = 2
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
    output [8:0] select_position
);

    localparam [10:0] INVERSE_START = 11'd1024;
    localparam [10:0] READ_FIRST    = INVERSE_START - READ_LATENCY;
    localparam [10:0] READ_LAST     = READ_FIRST + 11'd511;
    localparam [10:0] LAST_CYCLE    = 11'd1535;

    reg  [10:0] block_cycle;
    reg         running;
    reg         block_live;
    wire        block_start;
    wire        inverse_start;
    wire [8:0]  read_index;
    reg  [8:0]  read_reversed;
    reg  [8:0]  select_reversed;

    integer i;

    // Block cycle counter, cycle 0 is the in_first cycle
    assign block_start = in_valid & in_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_cycle <= 11'd0;
            running     <= 1'b0;
            block_live  <= 1'b0;
        end else if (block_start) begin
            block_cycle <= 11'd1;
            running     <= 1'b1;
            block_live  <= enable;
        end else begin
            if (running) begin
                block_cycle <= block_cycle + 11'd1;
            end
            if (block_cycle == LAST_CYCLE) begin
                running <= 1'b0;
            end
            block_live <= block_live & enable;
        end
    end

    // Inverse pass
    // Product j enters the FFT in cycle 1024 + j, the slot that forward
    // sample 1024 + j would take, so the next block can start at 1536.
    assign inverse_select = running & block_cycle[10];
    assign inverse_start  = running & (block_cycle == INVERSE_START);

    assign fft_first   = block_start | inverse_start;
    assign fft_live    = block_start | block_live;
    assign fft_inverse = ~block_start;

    // Product reads in bit-reversed order
    assign product_read = running & block_live & (block_cycle >= READ_FIRST) & (block_cycle <= READ_LAST);
    assign read_index   = block_cycle[8:0] - READ_FIRST[8:0];

    always @(*) begin
        for (i = 0; i < 9; i = i + 1) begin
            read_reversed[i]   = read_index[8-i];
            select_reversed[i] = block_cycle[8-i];
        end
    end

    assign product_read_address = read_reversed;
    assign select_position      = select_reversed;

endmodule
