// ---------------------------------------------------------------------------
// replica_multiply.v
// Replica RAM, its access port and the spectrum multiply
// ---------------------------------------------------------------------------

module replica_multiply #(
    parameter WIDTH = 16
) (
    input                clk,
    input                test_enable,
    input                enable,
    input  [8:0]         rep_addr,
    input                rep_we,
    input                rep_re,
    input  [31:0]        rep_wdata,
    output [31:0]        rep_rdata,
    input                read,
    input  [8:0]         read_position,
    input                spectrum_valid,
    input  [2*WIDTH-1:0] spectrum,
    output [2*WIDTH-1:0] product,
    input  [18:0]        bist_bus,
    output               bist_mismatch
);

    wire        memory_en;
    wire        memory_we;
    wire [8:0]  memory_addr;
    wire [31:0] replica;
    wire        multiply_clk;

    // Memory access
    // The access port drives the macro only while processing is disabled.
    assign memory_en   = enable ? read : (rep_we | rep_re);
    assign memory_we   = ~enable & rep_we;
    assign memory_addr = enable ? read_position : rep_addr;

    mem_1p_512x32 u_memory (
        .clk           (clk),
        .en            (memory_en),
        .we            (memory_we),
        .addr          (memory_addr),
        .wr_data       (rep_wdata),
        .rd_data       (replica),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch),
        .scan_mode     (test_enable)
    );

    assign rep_rdata = replica;

    // Multiply
    // The product leaves the second stage unregistered and is written to
    // the product buffer in the cycle after its spectrum value.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (spectrum_valid),
        .test_enable (test_enable),
        .gclk        (multiply_clk)
    );

    complex_multiply #(
        .WIDTH (WIDTH),
        .SHIFT (15)
    ) u_multiply (
        .clk         (multiply_clk),
        .data        (spectrum),
        .coefficient (replica),
        .product     (product)
    );

endmodule
