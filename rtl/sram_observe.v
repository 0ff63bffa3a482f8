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

    reg     [FLOPS-1:0] parity;
    integer             index;

    // Bit i goes to flop i mod FLOPS, so a fault that flips two neighbouring
    // bits is not cancelled in one XOR tree.
    always @(*) begin
        parity = {FLOPS{1'b0}};
        for (index = 0; index < WIDTH; index = index + 1) begin
            parity[index % FLOPS] = parity[index % FLOPS] ^ observed[index];
        end
    end

    // The flops load only in scan_mode and hold in function. They run on the
    // free clock, not behind a gate held off: the timer stops the clock at
    // a gate whose enable is tied low, in shift too, which leaves the next
    // flop's scan input untimed. Nothing reads them but the scan chain, so
    // they are kept.
    (* keep *) reg [FLOPS-1:0] observe;

    always @(posedge clk) begin
        if (scan_mode) begin
            observe <= parity;
        end
    end

endmodule
