// ---------------------------------------------------------------------------
// das_event_counter.v
// 32-bit wrapping event counter in two halves
// ---------------------------------------------------------------------------

module das_event_counter (
    input         clk,
    input         rst_n,
    input         count_event,
    output [31:0] count
);

    reg [15:0] low;
    reg [15:0] high;
    reg        low_full;

    // The carry into the upper half comes from a flag that is kept equal to
    // (low == 16'hFFFF), so no carry ripples through all 32 bits in a cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            low      <= 16'd0;
            high     <= 16'd0;
            low_full <= 1'b0;
        end else if (count_event) begin
            low      <= low + 16'd1;
            low_full <= (low == 16'hFFFE);
            if (low_full) begin
                high <= high + 16'd1;
            end
        end
    end

    assign count = {high, low};

endmodule
