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
    output reg signed [32:0] z_real,
    output reg signed [32:0] z_imag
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

    reg                operand_valid;
    reg                operand_record;
    reg                operand_marker;
    reg  signed [15:0] now_real;
    reg  signed [15:0] now_imag;
    reg  signed [15:0] old_real;
    reg  signed [15:0] old_imag;
    wire               operand_clk;

    reg                partial_valid;
    reg                partial_record;
    reg                partial_marker;
    reg  signed [23:0] rr_high;
    reg  signed [23:0] rr_low;
    reg  signed [23:0] ii_high;
    reg  signed [23:0] ii_low;
    reg  signed [23:0] ir_high;
    reg  signed [23:0] ir_low;
    reg  signed [23:0] ri_high;
    reg  signed [23:0] ri_low;
    wire               partial_clk;
    wire               product_clk;

    wire signed [8:0]  old_real_low  = {1'b0, old_real[7:0]};
    wire signed [8:0]  old_imag_low  = {1'b0, old_imag[7:0]};
    wire signed [7:0]  old_real_high = old_real[15:8];
    wire signed [7:0]  old_imag_high = old_imag[15:8];

    wire signed [24:0] real_high_sum = rr_high + ii_high;
    wire signed [24:0] imag_high_sum = ir_high - ri_high;
    wire signed [32:0] real_high     = {real_high_sum, 8'd0};
    wire signed [32:0] imag_high     = {imag_high_sum, 8'd0};
    wire signed [32:0] rr_wide       = {{9{rr_low[23]}}, rr_low};
    wire signed [32:0] ii_wide       = {{9{ii_low[23]}}, ii_low};
    wire signed [32:0] ir_wide       = {{9{ir_low[23]}}, ir_low};
    wire signed [32:0] ri_wide       = {{9{ri_low[23]}}, ri_low};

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

    mem_2p_256x32 u_delay (
        .clk     (clk_core),
        .wr_en   (y_valid),
        .wr_addr (y_index),
        .wr_data (y_data),
        .rd_en   (y_in_record & ~delay_zero),
        .rd_addr (delay_index),
        .rd_data (delay_data)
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
    // Operands
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            operand_valid  <= 1'b0;
            operand_record <= 1'b0;
            operand_marker <= 1'b0;
        end else begin
            operand_valid  <= en_core & valid_pipe[1];
            operand_record <= en_core & record_pipe[1];
            operand_marker <= en_core & marker_pipe[1];
        end
    end

    clock_gate u_operand_gate (
        .clk         (clk_core),
        .enable      (record_pipe[1]),
        .test_enable (scan_mode),
        .gclk        (operand_clk)
    );

    always @(posedge operand_clk) begin
        now_real <= sample2[15:0];
        now_imag <= sample2[31:16];
        old_real <= zero_pipe[1] ? 16'sd0 : delay_data[15:0];
        old_imag <= zero_pipe[1] ? 16'sd0 : delay_data[31:16];
    end

    // -----------------------------------------------------------------------
    // Partial products
    // -----------------------------------------------------------------------

    // Each 16x16 product is split on the delayed operand into a signed high
    // byte and an unsigned low byte, which are summed in the next stage.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            partial_valid  <= 1'b0;
            partial_record <= 1'b0;
            partial_marker <= 1'b0;
        end else begin
            partial_valid  <= en_core & operand_valid;
            partial_record <= en_core & operand_record;
            partial_marker <= en_core & operand_marker;
        end
    end

    clock_gate u_partial_gate (
        .clk         (clk_core),
        .enable      (operand_record),
        .test_enable (scan_mode),
        .gclk        (partial_clk)
    );

    always @(posedge partial_clk) begin
        rr_high <= now_real * old_real_high;
        rr_low  <= now_real * old_real_low;
        ii_high <= now_imag * old_imag_high;
        ii_low  <= now_imag * old_imag_low;
        ir_high <= now_imag * old_real_high;
        ir_low  <= now_imag * old_real_low;
        ri_high <= now_real * old_imag_high;
        ri_low  <= now_real * old_imag_low;
    end

    // -----------------------------------------------------------------------
    // Product
    // -----------------------------------------------------------------------

    // z = y[n] * conj(y[n - G]), 33 bits a part
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            z_valid  <= 1'b0;
            z_marker <= 1'b0;
        end else begin
            z_valid  <= en_core & partial_valid;
            z_marker <= en_core & partial_marker;
        end
    end

    clock_gate u_product_gate (
        .clk         (clk_core),
        .enable      (partial_record),
        .test_enable (scan_mode),
        .gclk        (product_clk)
    );

    always @(posedge product_clk) begin
        z_real <= real_high + rr_wide + ii_wide;
        z_imag <= imag_high + ir_wide - ri_wide;
    end

endmodule
