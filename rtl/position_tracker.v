// ---------------------------------------------------------------------------
// position_tracker.v
// Frame position and flags at one pipeline point
// ---------------------------------------------------------------------------

module position_tracker #(
    parameter LAG = 1
) (
    input        clk,
    input        rst_n,
    input        enable,
    input  [8:0] upstream_position,
    input        upstream_live,
    input        upstream_inverse,
    output [8:0] position,
    output       live,
    output       inverse
);

    localparam [8:0] START_POSITION = LAG - 1;

    reg  [8:0] position_reg;
    reg        live_reg;
    reg        inverse_reg;
    wire       start;
    wire [8:0] position_next;

    // A frame reaches this point LAG cycles after it reached the upstream one.
    // Frames start at least 512 cycles apart, so a start seen upstream always
    // arrives here before the next one.
    assign start         = (upstream_position == START_POSITION);
    assign position_next = start ? 9'd0 : position_reg + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_reg <= 9'd0;
            live_reg     <= 1'b0;
            inverse_reg  <= 1'b0;
        end else begin
            position_reg <= position_next;
            if (start) begin
                live_reg    <= upstream_live & enable;
                inverse_reg <= upstream_inverse;
            end else begin
                live_reg    <= live_reg & enable & (position_reg != 9'd511);
            end
        end
    end

    assign position = position_reg;
    assign live     = live_reg;
    assign inverse  = inverse_reg;

endmodule
