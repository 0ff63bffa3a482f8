// ---------------------------------------------------------------------------
// das_config_regs.v
// Configuration registers of the cfg domain
// ---------------------------------------------------------------------------

module das_config_regs (
    input             clk,
    input             rst_n,
    input             scan_mode,

    input             write_ctrl,
    input             write_record_bins,
    input             write_gauge_length,
    input             write_amp_threshold,
    input             write_mag_shift,
    input      [31:0] write_data,

    output reg        cfg_enable,
    output reg [12:0] cfg_record_bins,
    output reg [7:0]  cfg_gauge_length,
    output reg [31:0] cfg_amp_threshold,
    output reg [4:0]  cfg_mag_shift
);

    wire record_bins_clk;
    wire gauge_length_clk;
    wire amp_threshold_clk;
    wire mag_shift_clk;

    // CTRL
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
        end else if (write_ctrl) begin
            cfg_enable <= write_data[0];
        end
    end

    // -----------------------------------------------------------------------
    // Data-path settings
    // -----------------------------------------------------------------------

    // Each gate also opens during reset so that the synchronous reset loads.
    clock_gate u_record_bins_gate (
        .clk         (clk),
        .enable      (write_record_bins | ~rst_n),
        .test_enable (scan_mode),
        .gclk        (record_bins_clk)
    );

    clock_gate u_gauge_length_gate (
        .clk         (clk),
        .enable      (write_gauge_length | ~rst_n),
        .test_enable (scan_mode),
        .gclk        (gauge_length_clk)
    );

    clock_gate u_amp_threshold_gate (
        .clk         (clk),
        .enable      (write_amp_threshold | ~rst_n),
        .test_enable (scan_mode),
        .gclk        (amp_threshold_clk)
    );

    clock_gate u_mag_shift_gate (
        .clk         (clk),
        .enable      (write_mag_shift | ~rst_n),
        .test_enable (scan_mode),
        .gclk        (mag_shift_clk)
    );

    // RECORD_BINS
    always @(posedge record_bins_clk) begin
        if (!rst_n) begin
            cfg_record_bins <= 13'd4096;
        end else begin
            cfg_record_bins <= write_data[12:0];
        end
    end

    // GAUGE_LENGTH
    always @(posedge gauge_length_clk) begin
        if (!rst_n) begin
            cfg_gauge_length <= 8'd1;
        end else begin
            cfg_gauge_length <= write_data[7:0];
        end
    end

    // AMP_THRESHOLD
    always @(posedge amp_threshold_clk) begin
        if (!rst_n) begin
            cfg_amp_threshold <= 32'd0;
        end else begin
            cfg_amp_threshold <= write_data;
        end
    end

    // MAG_SHIFT
    always @(posedge mag_shift_clk) begin
        if (!rst_n) begin
            cfg_mag_shift <= 5'd0;
        end else begin
            cfg_mag_shift <= write_data[4:0];
        end
    end

endmodule
