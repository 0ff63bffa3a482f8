// ---------------------------------------------------------------------------
// das_mbist_status.v
// MBIST_STATUS of the top and the four engines
// ---------------------------------------------------------------------------

module das_mbist_status (
    input             clk,
    input             rst_n,

    input             start,
    input             top_busy,
    input             top_done,
    input      [6:0]  top_fail,
    input      [3:0]  engine_busy,
    input      [15:0] engine_fail,

    output reg        test_busy,
    output     [31:0] status
);

    reg  [3:0] engine_started;
    reg        test_done;

    // An engine has finished once its busy has risen and fallen since START.
    // Its busy rises a few cycles after the top's, behind its port registers.
    always @(posedge clk) begin
        if (!rst_n) begin
            engine_started <= 4'd0;
        end else if (start) begin
            engine_started <= 4'd0;
        end else begin
            engine_started <= engine_started | engine_busy;
        end
    end

    // BUSY and DONE
    always @(posedge clk) begin
        if (!rst_n) begin
            test_busy <= 1'b0;
            test_done <= 1'b0;
        end else begin
            test_busy <= top_busy | (|engine_busy);
            test_done <= top_done & (&(engine_started & ~engine_busy));
        end
    end

    assign status = {engine_fail, 1'b0, top_fail, 6'd0, test_done, test_busy};

endmodule
