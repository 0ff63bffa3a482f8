// ---------------------------------------------------------------------------
// mem_2p_512x32.v
// Two-port 512x32 memory, sky130 OpenRAM macro
// ---------------------------------------------------------------------------

module mem_2p_512x32 (
    input         clk,
    input         wr_en,
    input  [8:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input  [8:0]  rd_addr,
    output [31:0] rd_data
);

    wire [31:0] macro_dout;
    reg  [31:0] capture;

    // Port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    // Capture register
    // The macro drives its data after the falling edge, so this register gives the same read latency as on IHP.
    always @(posedge clk) begin
        capture <= macro_dout;
    end

    assign rd_data = capture;

endmodule
