// ---------------------------------------------------------------------------
// das_cordic.v
// Vectoring CORDIC, phase and magnitude of a bin
// ---------------------------------------------------------------------------

module das_cordic (
    input                    clk_core,
    input                    rst_core_n,
    input                    en_core,
    input                    scan_mode,

    input                    bin_valid,
    input  signed     [33:0] bin_real,
    input  signed     [33:0] bin_imag,
    input             [11:0] bin_index,
    input                    bin_first,
    input                    bin_last,
    input                    bin_first_record,

    output reg               polar_valid,
    output reg        [11:0] polar_phase,
    output reg        [31:0] polar_magnitude,
    output reg        [11:0] polar_index,
    output reg               polar_first,
    output reg               polar_last,
    output reg               polar_first_record
);

    // Angle steps A[i] at bits 16i + 15 to 16i, 65,536 to a turn
    localparam [16*14-1:0] ANGLES = {16'd1,   16'd3,    16'd5,    16'd10,
                                     16'd20,  16'd41,   16'd81,   16'd163,
                                     16'd326, 16'd651,  16'd1297, 16'd2555,
                                     16'd4836, 16'd8192};

    localparam STAGES = 7;
    localparam TAG    = 15;

    wire [36*(STAGES+1)-1:0]  x_chain;
    wire [36*STAGES-1:0]      y_chain;
    wire [16*(STAGES+1)-1:0]  angle_chain;
    wire [TAG*(STAGES+1)-1:0] tag_chain;
    wire [STAGES:0]           valid_chain;

    reg                start_valid;
    reg  signed [35:0] start_x;
    reg  signed [35:0] start_y;
    reg         [15:0] start_angle;
    reg     [TAG-1:0]  start_tag;
    wire               start_clk;

    wire signed [35:0] wide_real = {{2{bin_real[33]}}, bin_real};
    wire signed [35:0] wide_imag = {{2{bin_imag[33]}}, bin_imag};
    wire               flip      = bin_real[33];

    wire signed [35:0] final_x     = x_chain[36*STAGES +: 36];
    wire        [15:0] final_angle = angle_chain[16*STAGES +: 16];
    wire        [15:0] rounded     = final_angle + 16'd8;
    wire               final_clk;
    wire               unused_final = ^{final_x[35], final_x[2:0], rounded[3:0]};

    // -----------------------------------------------------------------------
    // Half-plane step
    // -----------------------------------------------------------------------

    // A bin in the left half-plane is turned by half a turn first.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            start_valid <= 1'b0;
        end else begin
            start_valid <= en_core & bin_valid;
        end
    end

    clock_gate u_start_gate (
        .clk         (clk_core),
        .enable      (bin_valid),
        .test_enable (scan_mode),
        .gclk        (start_clk)
    );

    always @(posedge start_clk) begin
        start_x     <= flip ? -wide_real : wide_real;
        start_y     <= flip ? -wide_imag : wide_imag;
        start_angle <= flip ? 16'd32768 : 16'd0;
        start_tag   <= {bin_first_record, bin_last, bin_first, bin_index};
    end

    assign x_chain[35:0]      = start_x;
    assign y_chain[35:0]      = start_y;
    assign angle_chain[15:0]  = start_angle;
    assign tag_chain[TAG-1:0] = start_tag;
    assign valid_chain[0]     = start_valid;

    // -----------------------------------------------------------------------
    // Rotations
    // -----------------------------------------------------------------------

    // Each stage does two of the 14 rotations. Bins arrive at most every
    // second cycle, and each stage clock runs only when a bin enters.
    genvar k;
    generate
        for (k = 1; k <= STAGES; k = k + 1) begin : g_stage
            localparam integer     FIRST       = 2 * k - 2;
            localparam integer     SECOND      = 2 * k - 1;
            localparam [15:0]      FIRST_STEP  = ANGLES[16*FIRST +: 16];
            localparam [15:0]      SECOND_STEP = ANGLES[16*SECOND +: 16];

            wire signed [35:0] x_in     = x_chain[36*(k-1) +: 36];
            wire signed [35:0] y_in     = y_chain[36*(k-1) +: 36];
            wire        [15:0] angle_in = angle_chain[16*(k-1) +: 16];

            wire               first_up    = ~y_in[35];
            wire signed [35:0] first_x     = first_up ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
            wire signed [35:0] first_y     = first_up ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);
            wire        [15:0] first_angle = first_up ? angle_in + FIRST_STEP : angle_in - FIRST_STEP;

            wire               second_up    = ~first_y[35];
            wire signed [35:0] second_x     = second_up ? first_x + (first_y >>> SECOND) : first_x - (first_y >>> SECOND);
            wire signed [35:0] second_y     = second_up ? first_y - (first_x >>> SECOND) : first_y + (first_x >>> SECOND);
            wire        [15:0] second_angle = second_up ? first_angle + SECOND_STEP : first_angle - SECOND_STEP;

            reg                stage_valid;
            reg  signed [35:0] stage_x;
            reg         [15:0] stage_angle;
            reg     [TAG-1:0]  stage_tag;
            wire               stage_clk;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    stage_valid <= 1'b0;
                end else begin
                    stage_valid <= en_core & valid_chain[k-1];
                end
            end

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (valid_chain[k-1]),
                .test_enable (scan_mode),
                .gclk        (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_x     <= second_x;
                stage_angle <= second_angle;
                stage_tag   <= tag_chain[TAG*(k-1) +: TAG];
            end

            // The last stage needs no y
            if (k < STAGES) begin : g_y
                reg signed [35:0] stage_y;

                always @(posedge stage_clk) begin
                    stage_y <= second_y;
                end

                assign y_chain[36*k +: 36] = stage_y;
            end else begin : g_no_y
                wire unused_y = ^second_y;
            end

            assign x_chain[36*k +: 36]     = stage_x;
            assign angle_chain[16*k +: 16] = stage_angle;
            assign tag_chain[TAG*k +: TAG] = stage_tag;
            assign valid_chain[k]          = stage_valid;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Phase and magnitude
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            polar_valid <= 1'b0;
        end else begin
            polar_valid <= en_core & valid_chain[STAGES];
        end
    end

    clock_gate u_final_gate (
        .clk         (clk_core),
        .enable      (valid_chain[STAGES]),
        .test_enable (scan_mode),
        .gclk        (final_clk)
    );

    // The phase is (angle + 8) >> 4 in 12 bits, the magnitude x >> 3.
    always @(posedge final_clk) begin
        polar_phase        <= rounded[15:4];
        polar_magnitude    <= final_x[34:3];
        polar_index        <= tag_chain[TAG*STAGES +: 12];
        polar_first        <= tag_chain[TAG*STAGES + 12];
        polar_last         <= tag_chain[TAG*STAGES + 13];
        polar_first_record <= tag_chain[TAG*STAGES + 14];
    end

endmodule
