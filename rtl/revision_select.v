// ---------------------------------------------------------------------------
// revision_select.v
// Revision bits from tie cells, gated by their select
// ---------------------------------------------------------------------------

// Kept whole by synthesis, so that each bit of value enters an AND gate
// from a tie cell of its own. A metal-only change then sets a bit by
// moving that gate's input to a tie of the other value.
(* dont_touch = "true" *)
module revision_select (
    input  [15:0] value,
    input         select,
    output [15:0] data
);

    assign data = value & {16{select}};

endmodule
