// ---------------------------------------------------------------------------
// das_core_access.v
// Core side of register and replica access
// ---------------------------------------------------------------------------

module das_core_access (
    input             clk,
    input             rst_n,
    input             cfg_ready,

    input             req,
    input             req_write,
    input      [11:0] req_address,
    input      [31:0] req_wdata,
    output reg        ack,
    output reg [31:0] ack_rdata,

    output     [2:0]  register_select,
    input      [31:0] register_value,
    output     [1:0]  status_clear,
    output reg        mbist_start,

    output reg        rep_valid,
    output reg [3:0]  rep_engines,
    output reg [8:0]  rep_addr,
    output reg        rep_write,
    output reg [31:0] rep_wdata,
    input             rep_rvalid,
    input      [31:0] rep_rdata
);

    reg        replica_pending;
    reg [1:0]  write_settle;
    reg        request_dropped;
    reg        return_valid;
    reg [31:0] return_data;

    // -----------------------------------------------------------------------
    // Request decode
    // -----------------------------------------------------------------------

    // Word address bit 11 selects REPLICA[e], bits 11:9 = 010 REPLICA_ALL.
    wire       to_replica    = req_address[11] | req_address[10];
    wire [3:0] engine_select = req_address[11] ? (4'b0001 << req_address[10:9]) : 4'b1111;

    wire take         = req & ~ack & ~replica_pending & cfg_ready;
    wire take_replica = take & to_replica;
    wire replica_done = replica_pending & (rep_write ? (write_settle == 2'd0) : return_valid);

    // STATUS is word 5, the counters words 6 to 8, MBIST_CTRL and
    // MBIST_STATUS words 13 and 14. Of these, the cfg side lets only writes
    // to STATUS and MBIST_CTRL through.
    wire mbist_select  = req_address[3] & req_address[2];
    wire take_register = take & ~to_replica;

    assign register_select = {mbist_select, req_address[1:0]};
    assign status_clear    = (take_register & req_write & ~mbist_select) ? req_wdata[1:0] : 2'b00;

    // START of MBIST_CTRL
    always @(posedge clk) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= take_register & req_write & mbist_select & req_wdata[0];
        end
    end

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------

    // The engines clear their outputs asynchronously, so their read data is
    // registered here before it can reach ack or the data held for cfg.
    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= rep_rvalid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return_data <= 32'd0;
        end else if (rep_rvalid) begin
            return_data <= rep_rdata;
        end
    end

    // -----------------------------------------------------------------------
    // Handshake, core side
    // -----------------------------------------------------------------------

    // A replica write is acknowledged four cycles after its pulse. A core
    // reset that clears the engine before it has stored the word then also
    // clears this side before ack rises, so such a write is never answered
    // OKAY. This holds while the engine stores the word by the second edge
    // after the pulse.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_settle <= 2'd0;
        end else if (take_replica & req_write) begin
            write_settle <= 2'd3;
        end else if (write_settle != 2'd0) begin
            write_settle <= write_settle - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            replica_pending <= 1'b0;
        end else if (take_replica) begin
            replica_pending <= 1'b1;
        end else if (replica_done) begin
            replica_pending <= 1'b0;
        end
    end

    // A request that falls while a replica access is pending was cut short by
    // a cfg reset. The access completes without ack, and a request raised
    // since then is taken afresh afterwards.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_dropped <= 1'b0;
        end else if (take) begin
            request_dropped <= 1'b0;
        end else if (replica_pending & ~req) begin
            request_dropped <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (take_register) begin
            ack <= 1'b1;
        end else if (replica_done & req & ~request_dropped) begin
            ack <= 1'b1;
        end else if (~req) begin
            ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_rdata <= 32'd0;
        end else if (take_register) begin
            ack_rdata <= register_value;
        end else if (replica_done & ~rep_write) begin
            ack_rdata <= return_data;
        end
    end

    // -----------------------------------------------------------------------
    // Replica port
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            rep_valid   <= 1'b0;
            rep_engines <= 4'd0;
            rep_write   <= 1'b0;
        end else begin
            rep_valid <= take_replica;
            if (take_replica) begin
                rep_engines <= engine_select;
                rep_write   <= req_write;
            end
        end
    end

    always @(posedge clk) begin
        if (take_replica) begin
            rep_addr <= req_address[8:0];
        end
    end

    always @(posedge clk) begin
        if (take_replica & req_write) begin
            rep_wdata <= req_wdata;
        end
    end

endmodule
