// ---------------------------------------------------------------------------
// das_control.v
// Configuration domain, status and replica bridge
// ---------------------------------------------------------------------------

module das_control (
    input         clk_cfg,
    input         clk_core,
    input         rst_cfg_async_n,
    input         rst_cfg_sync_n,
    input         rst_core_async_n,
    input         rst_core_sync_n,
    input         core_ready_cfg,
    input         cfg_ready_core,
    input         scan_mode,

    input  [13:0] s_axil_awaddr,
    input         s_axil_awvalid,
    output        s_axil_awready,
    input  [31:0] s_axil_wdata,
    input  [3:0]  s_axil_wstrb,
    input         s_axil_wvalid,
    output        s_axil_wready,
    output [1:0]  s_axil_bresp,
    output        s_axil_bvalid,
    input         s_axil_bready,
    input  [13:0] s_axil_araddr,
    input         s_axil_arvalid,
    output        s_axil_arready,
    output [31:0] s_axil_rdata,
    output [1:0]  s_axil_rresp,
    output        s_axil_rvalid,
    input         s_axil_rready,

    output        cfg_enable,
    output [12:0] cfg_record_bins,
    output [7:0]  cfg_gauge_length,
    output [31:0] cfg_amp_threshold,
    output [4:0]  cfg_mag_shift,

    output        rep_valid,
    output [3:0]  rep_engines,
    output [8:0]  rep_addr,
    output        rep_write,
    output [31:0] rep_wdata,
    input         rep_rvalid,
    input  [31:0] rep_rdata,

    input         ev_marker_accepted,
    input         ev_marker_ignored,
    input         ev_bin_dropped,
    input         ev_truncated,

    output        mbist_start,
    input         mbist_busy,
    input         mbist_done,
    input  [6:0]  mbist_fail,
    input  [3:0]  engine_bist_busy,
    input  [15:0] engine_bist_fail
);

    wire        write_ctrl;
    wire        write_record_bins;
    wire        write_gauge_length;
    wire        write_amp_threshold;
    wire        write_mag_shift;

    wire        req;
    wire        req_write;
    wire [11:0] req_address;
    wire [31:0] req_wdata;
    wire        ack;
    wire [31:0] ack_rdata;

    wire [2:0]  register_select;
    wire [31:0] register_value;
    wire [1:0]  status_clear;

    wire        test_busy;
    wire        test_busy_cfg;
    wire [31:0] mbist_status;

    // The whole cfg domain takes the crossing reset, because all of it feeds
    // the configuration outputs or the request. The domain reset is not used.
    wire unused_rst_cfg_async_n = rst_cfg_async_n;

    // -----------------------------------------------------------------------
    // Configuration domain
    // -----------------------------------------------------------------------

    das_axil_slave u_slave (
        .clk                 (clk_cfg),
        .rst_n               (rst_cfg_sync_n),
        .scan_mode           (scan_mode),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .enable              (cfg_enable),
        .record_bins         (cfg_record_bins),
        .gauge_length        (cfg_gauge_length),
        .amp_threshold       (cfg_amp_threshold),
        .mag_shift           (cfg_mag_shift),
        .write_ctrl          (write_ctrl),
        .write_record_bins   (write_record_bins),
        .write_gauge_length  (write_gauge_length),
        .write_amp_threshold (write_amp_threshold),
        .write_mag_shift     (write_mag_shift),
        .core_ready          (core_ready_cfg),
        .test_busy           (test_busy_cfg),
        .req                 (req),
        .req_write           (req_write),
        .req_address         (req_address),
        .req_wdata           (req_wdata),
        .ack                 (ack),
        .ack_rdata           (ack_rdata)
    );

    das_config_regs u_config (
        .clk                 (clk_cfg),
        .rst_n               (rst_cfg_sync_n),
        .scan_mode           (scan_mode),
        .write_ctrl          (write_ctrl),
        .write_record_bins   (write_record_bins),
        .write_gauge_length  (write_gauge_length),
        .write_amp_threshold (write_amp_threshold),
        .write_mag_shift     (write_mag_shift),
        .write_data          (req_wdata),
        .cfg_enable          (cfg_enable),
        .cfg_record_bins     (cfg_record_bins),
        .cfg_gauge_length    (cfg_gauge_length),
        .cfg_amp_threshold   (cfg_amp_threshold),
        .cfg_mag_shift       (cfg_mag_shift)
    );

    // -----------------------------------------------------------------------
    // Core domain
    // -----------------------------------------------------------------------

    das_core_access u_core (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .cfg_ready       (cfg_ready_core),
        .req             (req),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_wdata       (req_wdata),
        .ack             (ack),
        .ack_rdata       (ack_rdata),
        .register_select (register_select),
        .register_value  (register_value),
        .status_clear    (status_clear),
        .mbist_start     (mbist_start),
        .rep_valid       (rep_valid),
        .rep_engines     (rep_engines),
        .rep_addr        (rep_addr),
        .rep_write       (rep_write),
        .rep_wdata       (rep_wdata),
        .rep_rvalid      (rep_rvalid),
        .rep_rdata       (rep_rdata)
    );

    das_status_counters u_status (
        .clk                (clk_core),
        .rst_async_n        (rst_core_async_n),
        .rst_n              (rst_core_sync_n),
        .ev_marker_accepted (ev_marker_accepted),
        .ev_marker_ignored  (ev_marker_ignored),
        .ev_bin_dropped     (ev_bin_dropped),
        .ev_truncated       (ev_truncated),
        .status_clear       (status_clear),
        .mbist_status       (mbist_status),
        .register_select    (register_select),
        .register_value     (register_value)
    );

    // -----------------------------------------------------------------------
    // Memory test status
    // -----------------------------------------------------------------------

    das_mbist_status u_mbist_status (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .start       (mbist_start),
        .top_busy    (mbist_busy),
        .top_done    (mbist_done),
        .top_fail    (mbist_fail),
        .engine_busy (engine_bist_busy),
        .engine_fail (engine_bist_fail),
        .test_busy   (test_busy),
        .status      (mbist_status)
    );

    sync_2ff u_sync_test_busy (
        .clk   (clk_cfg),
        .rst_n (1'b1),
        .d     (test_busy),
        .q     (test_busy_cfg)
    );

endmodule
