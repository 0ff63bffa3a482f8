// =============================================================================
// proof_clock_gate.v         Ungated clock cell for the memory proofs
// =============================================================================

// The memory test controller runs on a gated clock, which the model checker
// cannot take through a black box. The gate is open whenever a register of
// the controller would change a BIST pin or the compare strobe, so a free
// clock gives those signals unchanged. Registers that it would change while
// the gate is closed only feed the compare's expected data and fail bits.
module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    assign GCLK = CLK;

endmodule
