// ---------------------------------------------------------------------------
// das_axil_slave.v
// AXI4-Lite slave and configuration side of core access
// ---------------------------------------------------------------------------

module das_axil_slave (
    input             clk,
    input             rst_n,
    input             scan_mode,

    input      [13:0] s_axil_awaddr,
    input             s_axil_awvalid,
    output            s_axil_awready,
    input      [31:0] s_axil_wdata,
    input      [3:0]  s_axil_wstrb,
    input             s_axil_wvalid,
    output            s_axil_wready,
    output     [1:0]  s_axil_bresp,
    output            s_axil_bvalid,
    input             s_axil_bready,
    input      [13:0] s_axil_araddr,
    input             s_axil_arvalid,
    output            s_axil_arready,
    output     [31:0] s_axil_rdata,
    output     [1:0]  s_axil_rresp,
    output            s_axil_rvalid,
    input             s_axil_rready,

    input             enable,
    input      [12:0] record_bins,
    input      [7:0]  gauge_length,
    input      [31:0] amp_threshold,
    input      [4:0]  mag_shift,
    output            write_ctrl,
    output            write_record_bins,
    output            write_gauge_length,
    output            write_amp_threshold,
    output            write_mag_shift,

    input             core_ready,
    input             test_busy,
    output reg        req,
    output reg        req_write,
    output reg [11:0] req_address,
    output reg [31:0] req_wdata,
    input             ack,
    input      [31:0] ack_rdata
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ACCEPT  = 2'd1;
    localparam [1:0] ACCESS  = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    localparam [31:0] ID_VALUE = 32'h524F_5344;

    // Release 1.6
    localparam [7:0]  REVISION_MAJOR = 8'd1;
    localparam [7:0]  REVISION_MINOR = 8'd6;

    reg  [1:0]  state;
    reg         strobe_full;
    reg         write_ready;
    reg         read_ready;
    reg         bvalid;
    reg         rvalid;
    reg         response_error;
    reg  [31:0] rdata;
    reg         test_started;
    reg         test_busy_seen;

    // -----------------------------------------------------------------------
    // Port holds
    // -----------------------------------------------------------------------

    // Every input is a known 0 in scan_mode, for the pattern generator
    wire        run     = ~scan_mode;
    wire [13:0] awaddr  = s_axil_awaddr & {14{run}};
    wire        awvalid = s_axil_awvalid & run;
    wire [31:0] wdata   = s_axil_wdata & {32{run}};
    wire [3:0]  wstrb   = s_axil_wstrb & {4{run}};
    wire        wvalid  = s_axil_wvalid & run;
    wire        bready  = s_axil_bready & run;
    wire [13:0] araddr  = s_axil_araddr & {14{run}};
    wire        arvalid = s_axil_arvalid & run;
    wire        rready  = s_axil_rready & run;

    // Byte offsets within a word are ignored
    wire [3:0] unused_byte_offset = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------

    // req_address is the word address, byte address bits 13:2
    wire low_page           = (req_address[11:4] == 8'd0);
    wire sel_ctrl           = low_page & (req_address[3:0] == 4'd0);
    wire sel_record_bins    = low_page & (req_address[3:0] == 4'd1);
    wire sel_gauge_length   = low_page & (req_address[3:0] == 4'd2);
    wire sel_amp_threshold  = low_page & (req_address[3:0] == 4'd3);
    wire sel_mag_shift      = low_page & (req_address[3:0] == 4'd4);
    wire sel_status         = low_page & (req_address[3:0] == 4'd5);
    wire sel_markers        = low_page & (req_address[3:0] == 4'd6);
    wire sel_ignored        = low_page & (req_address[3:0] == 4'd7);
    wire sel_dropped        = low_page & (req_address[3:0] == 4'd8);
    wire sel_id             = low_page & (req_address[3:0] == 4'd9);
    wire sel_revision       = low_page & (req_address[3:0] == 4'd10);
    wire sel_mbist_ctrl     = low_page & (req_address[3:0] == 4'd13);
    wire sel_mbist_status   = low_page & (req_address[3:0] == 4'd14);
    wire sel_replica_all    = (req_address[11:9] == 3'b010);
    wire sel_replica_engine = req_address[11];

    wire sel_setting = sel_record_bins | sel_gauge_length | sel_amp_threshold | sel_mag_shift;
    wire sel_counter = sel_markers | sel_ignored | sel_dropped;
    wire sel_replica = sel_replica_all | sel_replica_engine;
    wire sel_mbist   = sel_mbist_ctrl | sel_mbist_status;
    wire sel_core    = sel_status | sel_counter | sel_replica | sel_mbist;
    wire sel_fixed   = sel_id | sel_revision;
    wire mapped      = sel_ctrl | sel_setting | sel_fixed | sel_core;

    // -----------------------------------------------------------------------
    // Access checks
    // -----------------------------------------------------------------------

    wire [12:0] record_value = req_wdata[12:0];
    wire [7:0]  gauge_value  = req_wdata[7:0];
    wire        record_bad   = (record_value == 13'd0) | (record_value > 13'd4096);
    wire        gauge_bad    = (gauge_value == 8'd0) | (gauge_value > 8'd200);
    wire        testing      = test_started | test_busy;

    wire write_error = ~strobe_full
                     | ~mapped
                     | (sel_setting & enable)
                     | (sel_record_bins & record_bad)
                     | (sel_gauge_length & gauge_bad)
                     | sel_counter
                     | sel_fixed
                     | (sel_replica & (enable | testing))
                     | (sel_ctrl & req_wdata[0] & testing)
                     | (sel_mbist_ctrl & (enable | testing))
                     | sel_mbist_status;

    wire read_error  = ~mapped
                     | sel_replica_all
                     | (sel_replica & (enable | testing));

    wire access_error = req_write ? write_error : read_error;

    // -----------------------------------------------------------------------
    // Local read data
    // -----------------------------------------------------------------------

    wire [15:0] revision_data;

    // Each revision bit stays a tie cell at an AND gate of its own, where a
    // metal-only change can rewire it. Synthesis would otherwise fold the
    // constant into the read multiplexer.
    revision_select u_revision (
        .value  ({REVISION_MAJOR, REVISION_MINOR}),
        .select (sel_revision),
        .data   (revision_data)
    );

    wire [31:0] local_rdata = ({32{sel_ctrl}}          & {31'd0, enable})
                            | ({32{sel_record_bins}}   & {19'd0, record_bins})
                            | ({32{sel_gauge_length}}  & {24'd0, gauge_length})
                            | ({32{sel_amp_threshold}} & amp_threshold)
                            | ({32{sel_mag_shift}}     & {27'd0, mag_shift})
                            | ({32{sel_id}}            & ID_VALUE)
                            | {16'd0, revision_data};

    // -----------------------------------------------------------------------
    // Transaction control
    // -----------------------------------------------------------------------

    wire in_idle    = (state == IDLE);
    wire in_accept  = (state == ACCEPT);
    wire in_access  = (state == ACCESS);
    wire in_respond = (state == RESPOND);

    // Reads wait while either write channel is valid, so that a write and a
    // read that meet are served write first.
    wire write_waiting = awvalid | wvalid;
    wire start_write   = in_idle & awvalid & wvalid;
    wire start_read    = in_idle & arvalid & ~write_waiting;

    wire to_core       = sel_core & ~access_error;
    wire finish_local  = in_accept & ~to_core;
    wire finish_refuse = (in_accept | in_access) & to_core & ~core_ready;
    wire finish_core   = in_access & core_ready & req & ack;
    wire raise_req     = (in_accept | in_access) & to_core & core_ready & ~req & ~ack;
    wire finish        = finish_local | finish_refuse | finish_core;
    wire respond_done  = in_respond & ((bvalid & bready) | (rvalid & rready));

    wire local_write = finish_local & req_write & ~access_error;

    assign write_ctrl          = local_write & sel_ctrl;
    assign write_record_bins   = local_write & sel_record_bins;
    assign write_gauge_length  = local_write & sel_gauge_length;
    assign write_amp_threshold = local_write & sel_amp_threshold;
    assign write_mag_shift     = local_write & sel_mag_shift;

    // State
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (start_write | start_read) begin
            state <= ACCEPT;
        end else if (finish) begin
            state <= RESPOND;
        end else if (in_accept) begin
            state <= ACCESS;
        end else if (respond_done) begin
            state <= IDLE;
        end
    end

    // Request capture
    always @(posedge clk) begin
        if (!rst_n) begin
            req_write   <= 1'b0;
            req_address <= 12'd0;
            req_wdata   <= 32'd0;
            strobe_full <= 1'b0;
        end else if (start_write) begin
            req_write   <= 1'b1;
            req_address <= awaddr[13:2];
            req_wdata   <= wdata;
            strobe_full <= (wstrb == 4'hF);
        end else if (start_read) begin
            req_write   <= 1'b0;
            req_address <= araddr[13:2];
        end
    end

    // Core handshake, cfg side
    always @(posedge clk) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (finish_refuse | finish_core) begin
            req <= 1'b0;
        end else if (raise_req) begin
            req <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Memory test in progress
    // -----------------------------------------------------------------------

    // test_busy is the core's busy through two synchronizer stages, so it
    // rises a few cycles after the core has taken START. The core takes START
    // before it raises ack, and this side answers only after ack, so a flag
    // set when START is answered OKAY covers every access that the slave
    // decodes after that answer. The flag holds until the synchronized busy
    // has been seen high and has fallen, or until the core domain is seen in
    // reset, which ends the test.
    wire start_answered = finish_core & req_write & sel_mbist_ctrl & req_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            test_started   <= 1'b0;
            test_busy_seen <= 1'b0;
        end else if (start_answered) begin
            test_started   <= 1'b1;
            test_busy_seen <= 1'b0;
        end else if (~core_ready | (test_busy_seen & ~test_busy)) begin
            test_started   <= 1'b0;
            test_busy_seen <= 1'b0;
        end else if (test_started & test_busy) begin
            test_busy_seen <= 1'b1;
        end
    end

    // Address and data handshakes
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= start_write;
            read_ready  <= start_read;
        end
    end

    // Response
    always @(posedge clk) begin
        if (!rst_n) begin
            bvalid         <= 1'b0;
            rvalid         <= 1'b0;
            response_error <= 1'b0;
        end else if (finish) begin
            bvalid         <= req_write;
            rvalid         <= ~req_write;
            response_error <= ~finish_core & (access_error | sel_core);
        end else if (respond_done) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rdata <= 32'd0;
        end else if (finish & ~req_write) begin
            if (finish_core) begin
                rdata <= ack_rdata;
            end else if (finish_local & ~access_error) begin
                rdata <= local_rdata;
            end else begin
                rdata <= 32'd0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    // The handshake outputs are gated with the crossing reset. Its registers
    // clear one edge after the reset is asserted, and without the gate a
    // transfer could still be accepted at that edge and then be lost.
    assign s_axil_awready = write_ready & rst_n;
    assign s_axil_wready  = write_ready & rst_n;
    assign s_axil_arready = read_ready & rst_n;
    assign s_axil_bvalid  = bvalid & rst_n;
    assign s_axil_rvalid  = rvalid & rst_n;
    assign s_axil_bresp   = {response_error, 1'b0};
    assign s_axil_rresp   = {response_error, 1'b0};
    assign s_axil_rdata   = rdata;

endmodule
