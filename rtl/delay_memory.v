// ---------------------------------------------------------------------------
// delay_memory.v
// Delay of 128 or 256 words in a two-port macro
// ---------------------------------------------------------------------------

module delay_memory #(
    parameter WIDTH = 32,
    parameter DEPTH = 256
) (
    input              clk,
    input              rst_n,
    input              enable,
    input              test_enable,
    input  [WIDTH-1:0] in_data,
    output [WIDTH-1:0] out_data,
    input  [18:0]      bist_bus,
    output             bist_mismatch
);

    localparam BITS = (DEPTH == 256) ? 8 : 7;
    localparam [BITS-1:0] READ_AHEAD = 2;

    // Only the bits that the stage reads have capture flops
    localparam [31:0] READ_MASK = (WIDTH >= 32) ? 32'hFFFF_FFFF : (32'd1 << WIDTH) - 32'd1;

    reg  [BITS-1:0]  write_pointer;
    wire [BITS-1:0]  read_pointer;
    wire [7:0]       write_address;
    wire [7:0]       read_address;
    wire [31:0]      memory_in;
    wire [31:0]      memory_out;

    // Write pointer, held with the macro while the engine is disabled
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {BITS{1'b0}};
        end else if (enable) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    // A word written in cycle t is read in cycle t+DEPTH-2 and reaches the
    // capture register in cycle t+DEPTH, so the read runs 2 words ahead.
    assign read_pointer = write_pointer + READ_AHEAD;

    generate
        if (DEPTH == 256) begin : g_full
            assign write_address = write_pointer;
            assign read_address  = read_pointer;
        end else begin : g_lower_half
            assign write_address = {1'b0, write_pointer};
            assign read_address  = {1'b0, read_pointer};
        end

        if (WIDTH < 32) begin : g_pad
            assign memory_in = {{(32-WIDTH){1'b0}}, in_data};
        end else begin : g_no_pad
            assign memory_in = in_data;
        end
    endgenerate

    mem_2p_256x32 #(
        .CHECK_MASK (READ_MASK)
    ) u_memory (
        .clk           (clk),
        .wr_en         (enable),
        .wr_addr       (write_address),
        .wr_data       (memory_in),
        .rd_en         (enable),
        .rd_addr       (read_address),
        .rd_data       (memory_out),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch),
        .scan_mode     (test_enable)
    );

    assign out_data = memory_out[WIDTH-1:0];

endmodule
