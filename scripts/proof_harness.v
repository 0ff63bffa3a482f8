// =============================================================================
// proof_harness.v            Engine ports as its drivers allow them
// =============================================================================

// A mutant proof holds only under the input rules that the engine's drivers
// keep, and the checkers take no rule on inputs but a constant. The rules are
// therefore built in front of the engine as logic. Every sequence that the
// drivers can give is one that the harness can give, so a proof on the
// harness covers them all. The harness can also give some that the drivers
// cannot, such as a core reset of one cycle.

// -----------------------------------------------------------------------------
// The engine as the top's feed drives it
// -----------------------------------------------------------------------------

// das_engine_feed registers enable, in_valid and in_first from en_core at the
// same edge, and a block only while en_core is set, a replica strobe only
// while it is clear. en_core is low for two clk_core cycles at least, since
// ENABLE changes on clk_cfg edges alone (clk_core divided by 2) and the cfg
// reset holds en_core low for 16 cycles or more.
module engine_fed_by_top #(
    parameter SHORTEST_LOW = 2
) (
    input         clk_core,
    input         rst_core_n,
    input         enable_request,
    input         block_valid,
    input         block_first,
    input  [31:0] in_data,
    output        out_valid,
    output [31:0] out_data,
    input  [8:0]  rep_addr,
    input         rep_write,
    input         rep_read,
    input         bist_start,
    input         scan_en,
    input         scan_mode,
    input  [5:0]  scan_in,
    output [5:0]  scan_out
);

    reg  enable_previous;
    wire enable;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            enable_previous <= 1'b0;
        end else begin
            enable_previous <= enable_request;
        end
    end

    // A request low for one cycle keeps enable low for two. SHORTEST_LOW = 1
    // lets enable follow the request, as the engine's own interface allows.
    assign enable = enable_request & (enable_previous | (SHORTEST_LOW < 2));

    pc_engine u_engine (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .enable     (enable),
        .in_valid   (enable & block_valid),
        .in_first   (enable & block_valid & block_first),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .rep_addr   (rep_addr),
        .rep_we     (~enable & rep_write),
        .rep_re     (~enable & rep_read & ~rep_write),
        .bist_start (bist_start),
        .bist_busy  (),
        .bist_fail  (),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
