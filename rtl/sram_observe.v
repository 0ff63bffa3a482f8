// ---------------------------------------------------------------------------
// sram_observe.v
// Scan observation of a memory's input pins
// ---------------------------------------------------------------------------

module sram_observe #(
    parameter WIDTH = 8,
    parameter FLOPS = 2
) (
    input             clk,
    input             scan_mode,
    input [WIDTH-1:0] observed
);

    wire             observe_clk;
    reg  [FLOPS-1:0] parity;
    integer          index;

    // Bit i goes to flop i mod FLOPS, so a fault that flips two neighbouring
    // bits is not cancelled in one XOR tree.
    always @(*) begin
        parity = {FLOPS{1'b0}};
        for (index = 0; index < WIDTH; index = index + 1) begin
            parity[index % FLOPS] = parity[index % FLOPS] ^ observed[index];
        end
    end

    // The gate opens only in scan_mode, so the flops never toggle in
    // function. Nothing reads them but the scan chain, so they are kept.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (1'b0),
        .test_enable (scan_mode),
        .gclk        (observe_clk)
    );

    (* keep *) reg [FLOPS-1:0] observe;

    always @(posedge observe_clk) begin
        observe <= parity;
    end

endmodule
