// ---------------------------------------------------------------------------
// clock_gate.v
// Latch-based clock gate, sky130 cell
// ---------------------------------------------------------------------------

module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
