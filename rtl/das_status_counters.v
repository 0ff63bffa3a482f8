// ---------------------------------------------------------------------------
// das_status_counters.v
// Sticky status bits and event counters
// ---------------------------------------------------------------------------

module das_status_counters (
    input             clk,
    input             rst_async_n,
    input             rst_n,

    input             ev_marker_accepted,
    input             ev_marker_ignored,
    input             ev_bin_dropped,
    input             ev_truncated,

    input      [1:0]  status_clear,
    input      [31:0] mbist_status,
    input      [2:0]  register_select,
    output reg [31:0] register_value
);

    reg         marker_accepted_event;
    reg         marker_ignored_event;
    reg         bin_dropped_event;
    reg         truncated_event;

    reg         truncated;
    reg         marker_ignored;
    wire [31:0] markers;
    wire [31:0] ignored;
    wire [31:0] dropped;

    // Only the event flops take the domain reset. Status and counters are
    // read into the data held for the cfg domain, so they take the crossing
    // reset and never change between clock edges.
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            marker_accepted_event <= 1'b0;
            marker_ignored_event  <= 1'b0;
            bin_dropped_event     <= 1'b0;
            truncated_event       <= 1'b0;
        end else begin
            marker_accepted_event <= ev_marker_accepted;
            marker_ignored_event  <= ev_marker_ignored;
            bin_dropped_event     <= ev_bin_dropped;
            truncated_event       <= ev_truncated;
        end
    end

    // -----------------------------------------------------------------------
    // STATUS
    // -----------------------------------------------------------------------

    // A set in the cycle of a clear wins
    always @(posedge clk) begin
        if (!rst_n) begin
            truncated      <= 1'b0;
            marker_ignored <= 1'b0;
        end else begin
            truncated      <= (truncated & ~status_clear[0]) | truncated_event;
            marker_ignored <= (marker_ignored & ~status_clear[1]) | marker_ignored_event;
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    das_event_counter u_markers (
        .clk         (clk),
        .rst_n       (rst_n),
        .count_event (marker_accepted_event),
        .count       (markers)
    );

    das_event_counter u_ignored (
        .clk         (clk),
        .rst_n       (rst_n),
        .count_event (marker_ignored_event),
        .count       (ignored)
    );

    das_event_counter u_dropped (
        .clk         (clk),
        .rst_n       (rst_n),
        .count_event (bin_dropped_event),
        .count       (dropped)
    );

    // Read select, MBIST_CTRL reading 0
    always @(*) begin
        case (register_select)
            3'b001:  register_value = {30'd0, marker_ignored, truncated};
            3'b010:  register_value = markers;
            3'b011:  register_value = ignored;
            3'b110:  register_value = mbist_status;
            3'b101:  register_value = 32'd0;
            default: register_value = dropped;
        endcase
    end

endmodule
