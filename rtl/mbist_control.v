// ---------------------------------------------------------------------------
// mbist_control.v
// March C- memory BIST controller of one level
// ---------------------------------------------------------------------------

module mbist_control #(
    parameter MEMORIES = 4
) (
    input                 clk,
    input                 rst_n,
    input                 scan_mode,
    input                 start,
    output                busy,
    output                done,
    output [MEMORIES-1:0] fail,
    output [18:0]         bist_bus,
    input  [MEMORIES-1:0] mismatch
);

    // A test takes 10,246 cycles from the edge that samples start to the
    // edge at which busy falls: 3 of entry, 10,240 accesses (two backgrounds
    // of 5,120) and 3 of exit.

    reg        testing;
    reg  [8:0] index;
    reg        second;
    reg  [2:0] element;
    reg        checkerboard;
    reg        en_reg;
    reg        en_d1;
    reg        en_d2;
    reg        done_reg;
    reg  [MEMORIES-1:0] fail_reg;
    reg        read_d1;
    reg        high_d1;
    reg        even_d1;
    reg        odd_d1;
    reg        read_d2;
    reg        high_d2;
    reg        even_d2;
    reg        odd_d2;
    wire       test_clk;

    assign busy = testing | en_reg | en_d1 | en_d2;

    wire launch = start & ~busy;

    // Clock gate
    // Open in reset so that the enable chain loads its synchronous reset,
    // and until the chain has cleared after the last access.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (launch | busy | ~rst_n),
        .test_enable (scan_mode),
        .gclk        (test_clk)
    );

    // ------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------

    // Elements 0 to 5: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
    // up r0. The first pass writes a solid background, the second a
    // checkerboard.
    wire       active      = testing & en_d2;
    wire       two_ops     = (element != 3'd0) & (element != 3'd5);
    wire       read_op     = ~second & (element != 3'd0);
    wire       down        = (element == 3'd3) | (element == 3'd4);
    wire       element_end = (index == 9'd511) & (second | ~two_ops);
    wire       last        = element_end & (element == 3'd5) & checkerboard;
    wire [8:0] address     = down ? ~index : index;
    wire       value       = element[0] ^ read_op;
    wire       data_even   = value ^ (checkerboard & address[0]);
    wire       data_odd    = value ^ (checkerboard & ~address[0]);
    wire       read_now    = active & read_op;
    wire       write_now   = active & ~read_op;

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            testing <= 1'b0;
            index   <= 9'd0;
            second  <= 1'b0;
            element <= 3'd0;
            checkerboard <= 1'b0;
        end else begin
            if (launch) begin
                testing <= 1'b1;
            end else if (active & last) begin
                testing <= 1'b0;
            end

            if (active) begin
                second <= two_ops & ~second;
                if (second | ~two_ops) begin
                    index <= index + 9'd1;
                end
                if (element_end) begin
                    element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                    if (element == 3'd5) begin
                        checkerboard <= ~checkerboard;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Enable and hold
    // ------------------------------------------------------------------

    // en has a synchronous reset, so a reset stops the accesses at once and
    // en one edge later, as the macros' rule on BIST_EN asks. The chain
    // behind it keeps hold up for two edges after en falls.
    always @(posedge test_clk) begin
        if (!rst_n) begin
            en_reg <= 1'b0;
        end else begin
            en_reg <= testing;
        end
        en_d1 <= en_reg;
        en_d2 <= en_d1;
    end

    // ------------------------------------------------------------------
    // Read checks
    // ------------------------------------------------------------------

    // A read sampled at edge t reaches the wrappers' capture registers at
    // t+1, and their compare flops sample check at t+2.
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_d1 <= 1'b0;
            high_d1 <= 1'b0;
            even_d1 <= 1'b0;
            odd_d1  <= 1'b0;
            read_d2 <= 1'b0;
            high_d2 <= 1'b0;
            even_d2 <= 1'b0;
            odd_d2  <= 1'b0;
        end else begin
            read_d1 <= read_now;
            high_d1 <= address[8];
            even_d1 <= data_even;
            odd_d1  <= data_odd;
            read_d2 <= read_d1;
            high_d2 <= high_d1;
            even_d2 <= even_d1;
            odd_d2  <= odd_d1;
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_reg <= 1'b0;
            fail_reg <= {MEMORIES{1'b0}};
        end else if (launch) begin
            done_reg <= 1'b0;
            fail_reg <= {MEMORIES{1'b0}};
        end else begin
            if (active & last) begin
                done_reg <= 1'b1;
            end
            fail_reg <= fail_reg | mismatch;
        end
    end

    assign done = done_reg & ~busy;
    assign fail = fail_reg;

    // ------------------------------------------------------------------
    // Bus
    // ------------------------------------------------------------------

    assign bist_bus = {
        odd_d2,
        even_d2,
        high_d2,
        read_d2 & rst_n,
        data_odd,
        data_even,
        address,
        read_now & rst_n,
        write_now & rst_n,
        en_reg & ~scan_mode,
        busy & ~scan_mode
    };

endmodule
