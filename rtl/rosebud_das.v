// ---------------------------------------------------------------------------
// rosebud_das.v
// Rosebud-DAS chirped-pulse demodulator top level
// ---------------------------------------------------------------------------

module rosebud_das (
    input         clk_core,
    input         clk_cfg,
    input         rst_core_n,
    input         rst_cfg_n,

    input  [15:0] adc_i,
    input  [15:0] adc_q,
    input         adc_pulse_start,

    output [31:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    output        m_axis_tlast,
    output        m_axis_tuser,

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

    input         scan_en,
    input         scan_mode,
    input  [29:0] scan_in,
    output [29:0] scan_out
);

    wire         rst_core_async_n;
    wire         rst_core_sync_n;
    wire         rst_cfg_async_n;
    wire         rst_cfg_sync_n;
    wire         core_ready_cfg;
    wire         cfg_ready_core;
    reg          en_core;

    wire         cfg_enable;
    wire [12:0]  cfg_record_bins;
    wire [7:0]   cfg_gauge_length;
    wire [31:0]  cfg_amp_threshold;
    wire [4:0]   cfg_mag_shift;

    wire         rep_valid;
    wire [3:0]   rep_engines;
    wire [8:0]   rep_addr;
    wire         rep_write;
    wire [31:0]  rep_wdata;
    wire         rep_rvalid;
    wire [31:0]  rep_rdata;

    wire         ev_marker_accepted;
    wire         ev_marker_ignored;
    wire         ev_bin_dropped;
    wire         ev_truncated;

    wire [31:0]  sample_data;
    wire         sample_marker;

    wire         lane0_valid;
    wire [1:0]   lane0_engine;
    wire         lane0_first;
    wire         lane0_zero;
    wire [31:0]  lane0_data;
    wire         lane1_valid;
    wire [1:0]   lane1_engine;
    wire         lane1_zero;
    wire [31:0]  lane1_data;

    wire         engine_enable;
    wire [3:0]   engine_in_valid;
    wire [3:0]   engine_in_first;
    wire [127:0] engine_in_data;
    wire [35:0]  engine_rep_addr;
    wire [3:0]   engine_rep_we;
    wire [3:0]   engine_rep_re;
    wire [3:0]   engine_out_valid;
    wire [127:0] engine_out_data;
    wire         replica_read;

    wire         y_valid;
    wire [31:0]  y_data;
    wire [7:0]   y_index;
    wire         y_past;
    wire         y_marker;
    wire         y_in_record;

    wire         z_valid;
    wire         z_marker;
    wire [24:0]  z_high_real;
    wire [24:0]  z_low_real;
    wire [24:0]  z_high_imag;
    wire [24:0]  z_low_imag;

    wire         bin_valid;
    wire [33:0]  bin_real;
    wire [33:0]  bin_imag;
    wire         bin_first;
    wire         bin_last;
    wire         bin_first_record;

    wire         polar_valid;
    wire [11:0]  polar_phase;
    wire [29:0]  polar_magnitude;
    wire         polar_first;
    wire         polar_last;
    wire         polar_first_record;

    wire         result_valid;
    wire [31:0]  result_data;
    wire         result_first;
    wire         result_last;

    wire         mbist_start;
    wire         mbist_busy;
    wire         mbist_done;
    wire [6:0]   mbist_fail;
    wire [18:0]  bist_bus;
    wire [6:0]   bist_mismatch;
    wire [3:0]   engine_bist_busy;
    wire [15:0]  engine_bist_fail;

    // -----------------------------------------------------------------------
    // Resets and enable
    // -----------------------------------------------------------------------

    reset_sync u_reset_core (
        .clk         (clk_core),
        .rst_in_n    (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_async_n (rst_core_async_n),
        .rst_sync_n  (rst_core_sync_n)
    );

    reset_sync u_reset_cfg (
        .clk         (clk_cfg),
        .rst_in_n    (rst_cfg_n),
        .scan_mode   (scan_mode),
        .rst_async_n (rst_cfg_async_n),
        .rst_sync_n  (rst_cfg_sync_n)
    );

    // Each domain sees the other's reset port. Neither view has a reset, so
    // each flag changes only on an edge of its own clock, and a core reset
    // alone leaves cfg_ready_core at 1 for en_core to rise at the third edge
    // after rst_core_n rises.
    sync_2ff u_sync_core_ready (
        .clk   (clk_cfg),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_ready_cfg)
    );

    sync_2ff u_sync_cfg_ready (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (rst_cfg_n),
        .q     (cfg_ready_core)
    );

    always @(posedge clk_core or negedge rst_core_async_n) begin
        if (!rst_core_async_n) begin
            en_core <= 1'b0;
        end else begin
            en_core <= cfg_enable & cfg_ready_core;
        end
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    das_control u_control (
        .clk_cfg            (clk_cfg),
        .clk_core           (clk_core),
        .rst_cfg_async_n    (rst_cfg_async_n),
        .rst_cfg_sync_n     (rst_cfg_sync_n),
        .rst_core_async_n   (rst_core_async_n),
        .rst_core_sync_n    (rst_core_sync_n),
        .core_ready_cfg     (core_ready_cfg),
        .cfg_ready_core     (cfg_ready_core),
        .scan_mode          (scan_mode),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .cfg_enable         (cfg_enable),
        .cfg_record_bins    (cfg_record_bins),
        .cfg_gauge_length   (cfg_gauge_length),
        .cfg_amp_threshold  (cfg_amp_threshold),
        .cfg_mag_shift      (cfg_mag_shift),
        .rep_valid          (rep_valid),
        .rep_engines        (rep_engines),
        .rep_addr           (rep_addr),
        .rep_write          (rep_write),
        .rep_wdata          (rep_wdata),
        .rep_rvalid         (rep_rvalid),
        .rep_rdata          (rep_rdata),
        .ev_marker_accepted (ev_marker_accepted),
        .ev_marker_ignored  (ev_marker_ignored),
        .ev_bin_dropped     (ev_bin_dropped),
        .ev_truncated       (ev_truncated),
        .mbist_start        (mbist_start),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .engine_bist_busy   (engine_bist_busy),
        .engine_bist_fail   (engine_bist_fail)
    );

    // -----------------------------------------------------------------------
    // Memory test
    // -----------------------------------------------------------------------

    // Fail bits: ring 0, ring 1, gauge delay, unwrap banks 0 to 3
    mbist_control #(
        .MEMORIES (7)
    ) u_mbist (
        .clk       (clk_core),
        .rst_n     (rst_core_async_n),
        .scan_mode (scan_mode),
        .start     (mbist_start),
        .busy      (mbist_busy),
        .done      (mbist_done),
        .fail      (mbist_fail),
        .bist_bus  (bist_bus),
        .mismatch  (bist_mismatch)
    );

    // -----------------------------------------------------------------------
    // Capture and framer
    // -----------------------------------------------------------------------

    das_adc_capture u_adc_capture (
        .clk_core        (clk_core),
        .scan_mode       (scan_mode),
        .adc_i           (adc_i),
        .adc_q           (adc_q),
        .adc_pulse_start (adc_pulse_start),
        .sample_data     (sample_data),
        .sample_marker   (sample_marker)
    );

    das_framer u_framer (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_async_n),
        .en_core       (en_core),
        .scan_mode     (scan_mode),
        .sample_data   (sample_data),
        .lane0_valid   (lane0_valid),
        .lane0_engine  (lane0_engine),
        .lane0_first   (lane0_first),
        .lane0_zero    (lane0_zero),
        .lane0_data    (lane0_data),
        .lane1_valid   (lane1_valid),
        .lane1_engine  (lane1_engine),
        .lane1_zero    (lane1_zero),
        .lane1_data    (lane1_data),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch[1:0])
    );

    das_engine_feed u_engine_feed (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_async_n),
        .en_core         (en_core),
        .scan_mode       (scan_mode),
        .lane0_valid     (lane0_valid),
        .lane0_engine    (lane0_engine),
        .lane0_first     (lane0_first),
        .lane0_zero      (lane0_zero),
        .lane0_data      (lane0_data),
        .lane1_valid     (lane1_valid),
        .lane1_engine    (lane1_engine),
        .lane1_zero      (lane1_zero),
        .lane1_data      (lane1_data),
        .rep_valid       (rep_valid),
        .rep_engines     (rep_engines),
        .rep_addr        (rep_addr),
        .rep_write       (rep_write),
        .rep_wdata       (rep_wdata),
        .engine_enable   (engine_enable),
        .engine_in_valid (engine_in_valid),
        .engine_in_first (engine_in_first),
        .engine_in_data  (engine_in_data),
        .engine_rep_addr (engine_rep_addr),
        .engine_rep_we   (engine_rep_we),
        .engine_rep_re   (engine_rep_re),
        .replica_read    (replica_read)
    );

    // -----------------------------------------------------------------------
    // Engines
    // -----------------------------------------------------------------------

    pc_engine u_engine0 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_async_n),
        .enable     (engine_enable),
        .in_valid   (engine_in_valid[0]),
        .in_first   (engine_in_first[0]),
        .in_data    (engine_in_data[31:0]),
        .out_valid  (engine_out_valid[0]),
        .out_data   (engine_out_data[31:0]),
        .rep_addr   (engine_rep_addr[8:0]),
        .rep_we     (engine_rep_we[0]),
        .rep_re     (engine_rep_re[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[5:0]),
        .scan_out   (scan_out[5:0]),
        .bist_start (mbist_start),
        .bist_busy  (engine_bist_busy[0]),
        .bist_fail  (engine_bist_fail[3:0])
    );

    pc_engine u_engine1 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_async_n),
        .enable     (engine_enable),
        .in_valid   (engine_in_valid[1]),
        .in_first   (engine_in_first[1]),
        .in_data    (engine_in_data[63:32]),
        .out_valid  (engine_out_valid[1]),
        .out_data   (engine_out_data[63:32]),
        .rep_addr   (engine_rep_addr[17:9]),
        .rep_we     (engine_rep_we[1]),
        .rep_re     (engine_rep_re[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[11:6]),
        .scan_out   (scan_out[11:6]),
        .bist_start (mbist_start),
        .bist_busy  (engine_bist_busy[1]),
        .bist_fail  (engine_bist_fail[7:4])
    );

    pc_engine u_engine2 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_async_n),
        .enable     (engine_enable),
        .in_valid   (engine_in_valid[2]),
        .in_first   (engine_in_first[2]),
        .in_data    (engine_in_data[95:64]),
        .out_valid  (engine_out_valid[2]),
        .out_data   (engine_out_data[95:64]),
        .rep_addr   (engine_rep_addr[26:18]),
        .rep_we     (engine_rep_we[2]),
        .rep_re     (engine_rep_re[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[17:12]),
        .scan_out   (scan_out[17:12]),
        .bist_start (mbist_start),
        .bist_busy  (engine_bist_busy[2]),
        .bist_fail  (engine_bist_fail[11:8])
    );

    pc_engine u_engine3 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_async_n),
        .enable     (engine_enable),
        .in_valid   (engine_in_valid[3]),
        .in_first   (engine_in_first[3]),
        .in_data    (engine_in_data[127:96]),
        .out_valid  (engine_out_valid[3]),
        .out_data   (engine_out_data[127:96]),
        .rep_addr   (engine_rep_addr[35:27]),
        .rep_we     (engine_rep_we[3]),
        .rep_re     (engine_rep_re[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[23:18]),
        .scan_out   (scan_out[23:18]),
        .bist_start (mbist_start),
        .bist_busy  (engine_bist_busy[3]),
        .bist_fail  (engine_bist_fail[15:12])
    );

    // Chains 24 to 29 of the top are stitched in the layout flow
    assign scan_out[29:24] = 6'd0;

    wire unused_scan_in = ^scan_in[29:24];

    // -----------------------------------------------------------------------
    // Compressed stream and markers
    // -----------------------------------------------------------------------

    das_reassembly u_reassembly (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_async_n),
        .en_core          (en_core),
        .scan_mode        (scan_mode),
        .engine_out_valid (engine_out_valid),
        .engine_out_data  (engine_out_data),
        .replica_read     (replica_read),
        .y_valid          (y_valid),
        .y_data           (y_data),
        .y_index          (y_index),
        .y_past           (y_past),
        .rep_rvalid       (rep_rvalid),
        .rep_rdata        (rep_rdata)
    );

    das_marker u_marker (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_async_n),
        .en_core            (en_core),
        .scan_mode          (scan_mode),
        .cfg_record_bins    (cfg_record_bins),
        .sample_marker      (sample_marker),
        .y_valid            (y_valid),
        .y_marker           (y_marker),
        .y_in_record        (y_in_record),
        .ev_marker_accepted (ev_marker_accepted),
        .ev_marker_ignored  (ev_marker_ignored)
    );

    // -----------------------------------------------------------------------
    // Post-processing
    // -----------------------------------------------------------------------

    das_gauge u_gauge (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_async_n),
        .en_core          (en_core),
        .scan_mode        (scan_mode),
        .cfg_gauge_length (cfg_gauge_length),
        .y_valid          (y_valid),
        .y_data           (y_data),
        .y_index          (y_index),
        .y_past           (y_past),
        .y_marker         (y_marker),
        .y_in_record      (y_in_record),
        .z_valid          (z_valid),
        .z_marker         (z_marker),
        .z_high_real      (z_high_real),
        .z_low_real       (z_low_real),
        .z_high_imag      (z_high_imag),
        .z_low_imag       (z_low_imag),
        .bist_bus         (bist_bus),
        .bist_mismatch    (bist_mismatch[2])
    );

    das_pair u_pair (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_async_n),
        .en_core          (en_core),
        .scan_mode        (scan_mode),
        .cfg_record_bins  (cfg_record_bins),
        .z_valid          (z_valid),
        .z_marker         (z_marker),
        .z_high_real      (z_high_real),
        .z_low_real       (z_low_real),
        .z_high_imag      (z_high_imag),
        .z_low_imag       (z_low_imag),
        .bin_valid        (bin_valid),
        .bin_real         (bin_real),
        .bin_imag         (bin_imag),
        .bin_first        (bin_first),
        .bin_last         (bin_last),
        .bin_first_record (bin_first_record)
    );

    das_cordic u_cordic (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_async_n),
        .en_core            (en_core),
        .scan_mode          (scan_mode),
        .bin_valid          (bin_valid),
        .bin_real           (bin_real),
        .bin_imag           (bin_imag),
        .bin_first          (bin_first),
        .bin_last           (bin_last),
        .bin_first_record   (bin_first_record),
        .polar_valid        (polar_valid),
        .polar_phase        (polar_phase),
        .polar_magnitude    (polar_magnitude),
        .polar_first        (polar_first),
        .polar_last         (polar_last),
        .polar_first_record (polar_first_record)
    );

    das_unwrap u_unwrap (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_async_n),
        .en_core            (en_core),
        .scan_mode          (scan_mode),
        .cfg_amp_threshold  (cfg_amp_threshold),
        .cfg_mag_shift      (cfg_mag_shift),
        .polar_valid        (polar_valid),
        .polar_phase        (polar_phase),
        .polar_magnitude    (polar_magnitude),
        .polar_first        (polar_first),
        .polar_last         (polar_last),
        .polar_first_record (polar_first_record),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .result_first       (result_first),
        .result_last        (result_last),
        .bist_bus           (bist_bus),
        .bist_mismatch      (bist_mismatch[6:3])
    );

    das_output u_output (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_async_n),
        .en_core        (en_core),
        .scan_mode      (scan_mode),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_first   (result_first),
        .result_last    (result_last),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .ev_bin_dropped (ev_bin_dropped),
        .ev_truncated   (ev_truncated)
    );

endmodule
