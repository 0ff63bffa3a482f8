// ---------------------------------------------------------------------------
// product_buffer.v
// Products between the forward and inverse passes
// ---------------------------------------------------------------------------

module product_buffer #(
    parameter WIDTH      = 16,
    parameter FILE_FIRST = 495
) (
    input                clk,
    input                test_enable,
    input                write,
    input  [8:0]         write_position,
    input  [2*WIDTH-1:0] write_data,
    input                read,
    input  [8:0]         read_address,
    input                file_read,
    input  [8:0]         file_index,
    output [2*WIDTH-1:0] read_data,
    input  [18:0]        bist_bus,
    output               bist_mismatch
);

    localparam       FILE_WORDS = 512 - FILE_FIRST;
    localparam [8:0] FIRST      = FILE_FIRST;

    // Only the bits that the inverse pass reads have capture flops
    localparam [31:0] READ_MASK = (WIDTH >= 16) ? 32'hFFFF_FFFF : (32'd1 << (2*WIDTH)) - 32'd1;

    wire              to_file;
    wire              to_memory;
    wire [31:0]       memory_in;
    wire [31:0]       memory_out;
    wire [2*WIDTH-1:0] file_word;

    // Products from FILE_FIRST on arrive while the inverse reads hold the
    // single port, so they go to the register file instead.
    assign to_file   = write & (write_position >= FIRST);
    assign to_memory = write & ~to_file;

    generate
        if (WIDTH < 16) begin : g_pad
            assign memory_in = {{(32-2*WIDTH){1'b0}}, write_data};
        end else begin : g_no_pad
            assign memory_in = write_data;
        end
    endgenerate

    // The engine's BIST bus is observed here
    mem_1p_512x32 #(
        .CHECK_MASK   (READ_MASK),
        .OBSERVE_BIST (1)
    ) u_memory (
        .clk           (clk),
        .en            (to_memory | read),
        .we            (to_memory),
        .addr          (to_memory ? write_position : read_address),
        .wr_data       (memory_in),
        .rd_data       (memory_out),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch),
        .scan_mode     (test_enable)
    );

    product_file #(
        .WIDTH (WIDTH),
        .WORDS (FILE_WORDS)
    ) u_file (
        .clk         (clk),
        .test_enable (test_enable),
        .shift       (to_file),
        .in_data     (write_data),
        .read_index  (file_index[5:0]),
        .out_data    (file_word)
    );

    assign read_data = file_read ? file_word : memory_out[2*WIDTH-1:0];

endmodule
