// =============================================================================
// proof_rules.v              Engine ports under the memory test rule
// =============================================================================

// -----------------------------------------------------------------------------
// The engine with the memory test rule
// -----------------------------------------------------------------------------

// The top starts a memory test only while enable is 0, and refuses ENABLE and
// replica strobes from the start until the test has ended. The harness holds
// enable and the strobes low from the start pulse until bist_busy has fallen,
// which the top's status read always follows. A read never comes with a
// write, unless READ_WITH_WRITE lets it, which the interface forbids. Blocks
// and resets are free.
module engine_memory_rule #(
    parameter READ_WITH_WRITE = 0
) (
    input         clk_core,
    input         rst_core_n,
    input         enable_request,
    input         bist_request,
    input         in_valid,
    input         in_first,
    input  [31:0] in_data,
    output        out_valid,
    output [31:0] out_data,
    input  [8:0]  rep_addr,
    input         rep_we,
    input         rep_re,
    output [3:0]  bist_fail
);

    reg  [2:0] release_delay;
    reg  start_previous;
    reg  start_earlier;
    wire reset_n = release_delay[2];
    wire bist_busy;

    // Three edges of reset at least, against the interface's 16. The memory
    // test's enable chain clears in two edges of reset.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            release_delay <= 3'b000;
        end else begin
            release_delay <= {release_delay[1:0], 1'b1};
        end
    end

    wire testing = start_previous | start_earlier | bist_busy;
    wire enable  = enable_request & ~testing;
    wire start   = bist_request & ~enable;

    always @(posedge clk_core or negedge reset_n) begin
        if (!reset_n) begin
            start_previous <= 1'b0;
            start_earlier  <= 1'b0;
        end else begin
            start_previous <= start;
            start_earlier  <= start_previous;
        end
    end

    pc_engine u_engine (
        .clk_core   (clk_core),
        .rst_core_n (reset_n),
        .enable     (enable),
        .in_valid   (in_valid),
        .in_first   (in_first),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .rep_addr   (rep_addr),
        .rep_we     (rep_we & ~testing & ~start),
        .rep_re     (rep_re & (~rep_we | (READ_WITH_WRITE != 0)) & ~testing & ~start),
        .bist_start (start),
        .bist_busy  (bist_busy),
        .bist_fail  (bist_fail),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (6'd0),
        .scan_out   ()
    );

endmodule
