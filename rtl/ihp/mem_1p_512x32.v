// ---------------------------------------------------------------------------
// mem_1p_512x32.v
// Single-port 512x32 memory, IHP SG13G2 macro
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

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Capture register
    always @(posedge clk) begin
        capture <= macro_dout;
    end

    assign rd_data = capture;

endmodule
