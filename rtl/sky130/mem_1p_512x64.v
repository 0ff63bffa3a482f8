// ---------------------------------------------------------------------------
// mem_1p_512x64.v
// Single-port 512x64 memory, two sky130 OpenRAM macros
// ---------------------------------------------------------------------------

module mem_1p_512x64 (
    input         clk,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [63:0] wr_data,
    output [63:0] rd_data
);

    wire [31:0] low_dout;
    wire [31:0] high_dout;
    reg  [63:0] capture;

    // Bits 31:0
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wr_data[31:0]),
        .dout0  (low_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Bits 63:32
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wr_data[63:32]),
        .dout0  (high_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Capture register
    // The macros drive their data after the falling edge, so this register gives the same read latency as on IHP.
    always @(posedge clk) begin
        capture <= {high_dout, low_dout};
    end

    assign rd_data = capture;

endmodule
