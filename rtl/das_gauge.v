// ---------------------------------------------------------------------------
// das_gauge.v
// Gauge delay line and conjugate product
// ---------------------------------------------------------------------------

module das_gauge (
    input                    clk_core,
    input                    rst_core_n,
    input                    en_core,
    input                    scan_mode,
    input             [7:0]  cfg_gauge_length,

    input                    y_valid,
    input             [31:0] y_data,
    input             [7:0]  y_index,
    input                    y_past,
    input                    y_marker,
    input                    y_in_record,

    output reg               z_valid,
    output reg               z_marker,
    output reg signed [24:0] z_high_real,
    output reg signed [24:0] z_low_real,
    output reg signed [24:0] z_high_imag,
    output reg signed [24:0] z_low_imag,

    input             [18:0] bist_bus,
    output                   bist_mismatch
);

    reg         [7:0]  delay_index;
    wire               delay_zero;
    wire        [31:0] delay_data;

    reg         [1:0]  valid_pipe;
    reg         [1:0]  record_pipe;
    reg         [1:0]  marker_pipe;
    reg         [1:0]  zero_pipe;
    reg         [31:0] sample1;
    reg         [31:0] sample2;
    wire               sample1_clk;
    wire               sample2_clk;
    wire               product_clk;

    wire        [31:0] old_word      = zero_pipe[1] ? 32'd0 : delay_data;
    wire signed [15:0] now_real      = sample2[15:0];
    wire signed [15:0] now_imag      = sample2[31:16];
    wire signed [8:0]  old_real_low  = {1'b0, old_word[7:0]};
    wire signed [8:0]  old_imag_low  = {1'b0, old_word[23:16]};
    wire signed [7:0]  old_real_high = old_word[15:8];
    wire signed [7:0]  old_imag_high = old_word[31:24];

    // -----------------------------------------------------------------------
    // Delay line
    // -----------------------------------------------------------------------

    // y[n] is written at address n mod 256 and y[n - G] is read in the same
    // cycle. With G = 1 the word was written at the edge before.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            delay_index <= 8'd0;
        end else if (!en_core) begin
            delay_index <= 8'd0 - cfg_gauge_length;
        end else if (y_valid) begin
            delay_index <= delay_index + 8'd1;
        end
    end

    // y[n - G] reads as zero while n < G
    assign delay_zero = ~y_past & (y_index < cfg_gauge_length);

    // The half products read all four bytes of the delayed word
    // The top's BIST bus is observed here
    mem_2p_256x32 #(
        .CHECK_MASK   (32'hFFFF_FFFF),
        .OBSERVE_BIST (1)
    ) u_delay (
        .clk           (clk_core),
        .wr_en         (y_valid),
        .wr_addr       (y_index),
        .wr_data       (y_data),
        .rd_en         (y_in_record & ~delay_zero),
        .rd_addr       (delay_index),
        .rd_data       (delay_data),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch),
        .scan_mode     (scan_mode)
    );

    // -----------------------------------------------------------------------
    // Alignment with the read
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            valid_pipe  <= 2'b00;
            record_pipe <= 2'b00;
            marker_pipe <= 2'b00;
            zero_pipe   <= 2'b00;
        end else if (!en_core) begin
            valid_pipe  <= 2'b00;
            record_pipe <= 2'b00;
            marker_pipe <= 2'b00;
            zero_pipe   <= 2'b00;
        end else begin
            valid_pipe  <= {valid_pipe[0], y_valid};
            record_pipe <= {record_pipe[0], y_in_record};
            marker_pipe <= {marker_pipe[0], y_marker};
            zero_pipe   <= {zero_pipe[0], delay_zero};
        end
    end

    clock_gate u_sample1_gate (
        .clk         (clk_core),
        .enable      (y_in_record),
        .test_enable (scan_mode),
        .gclk        (sample1_clk)
    );

    clock_gate u_sample2_gate (
        .clk         (clk_core),
        .enable      (record_pipe[0]),
        .test_enable (scan_mode),
        .gclk        (sample2_clk)
    );

    always @(posedge sample1_clk) begin
        sample1 <= y_data;
    end

    always @(posedge sample2_clk) begin
        sample2 <= sample1;
    end

    // -----------------------------------------------------------------------
    // Half products
    // -----------------------------------------------------------------------

    // z = y[n] * conj(y[n - G]) is split on the delayed word into signed high
    // bytes and unsigned low bytes. Each register holds the sum of two 16 x 8
    // products, and the pair unit adds high * 256 and low.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            z_valid  <= 1'b0;
            z_marker <= 1'b0;
        end else begin
            z_valid  <= en_core & valid_pipe[1];
            z_marker <= en_core & marker_pipe[1];
        end
    end

    clock_gate u_product_gate (
        .clk         (clk_core),
        .enable      (record_pipe[1]),
        .test_enable (scan_mode),
        .gclk        (product_clk)
    );

    always @(posedge product_clk) begin
        z_high_real <= now_real * old_real_high + now_imag * old_imag_high;
        z_low_real  <= now_real * old_real_low + now_imag * old_imag_low;
        z_high_imag <= now_imag * old_real_high - now_real * old_imag_high;
        z_low_imag  <= now_imag * old_real_low - now_real * old_imag_low;
    end

endmodule
