// ---------------------------------------------------------------------------
// mem_1p_512x32.v
// Single-port 512x32 memory, sky130 OpenRAM macro
// ---------------------------------------------------------------------------

module mem_1p_512x32 (
    input         clk,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [31:0] wr_data,
    output [31:0] rd_data
);

    wire [31:0] macro_dout;
    reg  [31:0] capture;

    // Read-write port only, read port idle
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wr_data),
        .dout0  (macro_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Capture register
    // The macro drives its data after the falling edge, so this register gives the same read latency as on IHP.
    always @(posedge clk) begin
        capture <= macro_dout;
    end

    assign rd_data = capture;

endmodule
