// ---------------------------------------------------------------------------
// reset_sync.v
// Domain and crossing reset synchronizers
// ---------------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output rst_async_n,
    output rst_sync_n
);

    wire flop_rst_n;
    reg  async_stage1;
    reg  async_stage2;
    reg  sync_stage1;
    reg  sync_stage2;

    // Scan mode keeps the port reset off the synchronizer flops, so they shift like any other.
    assign flop_rst_n = rst_in_n | scan_mode;

    // Asynchronous assertion, synchronous release
    always @(posedge clk or negedge flop_rst_n) begin
        if (!flop_rst_n) begin
            async_stage1 <= 1'b0;
            async_stage2 <= 1'b0;
        end else begin
            async_stage1 <= 1'b1;
            async_stage2 <= async_stage1;
        end
    end

    // Synchronous assertion and release
    always @(posedge clk) begin
        sync_stage1 <= rst_in_n;
        sync_stage2 <= sync_stage1;
    end

    assign rst_async_n = async_stage2 | scan_mode;
    assign rst_sync_n  = sync_stage2 | scan_mode;

endmodule
