// ---------------------------------------------------------------------------
// mbist_compare.v
// Memory BIST read compare of one SRAM
// ---------------------------------------------------------------------------

module mbist_compare #(
    parameter             WIDTH = 32,
    parameter [WIDTH-1:0] MASK  = {WIDTH{1'b1}}
) (
    input             clk,
    input [WIDTH-1:0] data,
    input             check,
    input             expect_even,
    input             expect_odd,
    output reg        mismatch
);

    localparam [WIDTH-1:0] EVEN = {(WIDTH/2){2'b01}};
    localparam [WIDTH-1:0] ODD  = {(WIDTH/2){2'b10}};

    // Bits without a capture flop count as 1 in the AND and 0 in the OR
    wire even_ones = &(data | ~(MASK & EVEN));
    wire even_any  = |(data & MASK & EVEN);
    wire odd_ones  = &(data | ~(MASK & ODD));
    wire odd_any   = |(data & MASK & ODD);

    wire even_good = expect_even ? even_ones : ~even_any;
    wire odd_good  = expect_odd  ? odd_ones  : ~odd_any;

    always @(posedge clk) begin
        mismatch <= check & ~(even_good & odd_good);
    end

endmodule
