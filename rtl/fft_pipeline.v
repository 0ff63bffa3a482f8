// ---------------------------------------------------------------------------
// fft_pipeline.v
// 512-point radix-2^2 delay-feedback FFT
// ---------------------------------------------------------------------------

module fft_pipeline #(
    parameter WIDTH = 16
) (
    input                clk,
    input                rst_n,
    input                enable,
    input                test_enable,
    input  [2*WIDTH-1:0] in_data,
    input                in_first,
    input                in_live,
    input                in_inverse,
    output [2*WIDTH-1:0] out_data,
    output [8:0]         out_position,
    output               out_live,
    output               out_inverse,
    output [8:0]         ahead_position,
    output               ahead_live,
    output               ahead_inverse,
    input  [18:0]        bist_bus,
    output [1:0]         bist_mismatch
);

    // Data between units
    wire [2*WIDTH-1:0] data_stage1;
    wire [2*WIDTH-1:0] data_stage2;
    wire [2*WIDTH-1:0] data_twiddle3;
    wire [2*WIDTH-1:0] data_stage3;
    wire [2*WIDTH-1:0] data_stage4;
    wire [2*WIDTH-1:0] data_twiddle5;
    wire [2*WIDTH-1:0] data_stage5;
    wire [2*WIDTH-1:0] data_stage6;
    wire [2*WIDTH-1:0] data_twiddle7;
    wire [2*WIDTH-1:0] data_stage7;
    wire [2*WIDTH-1:0] data_stage8;
    wire [2*WIDTH-1:0] data_twiddle9;
    wire [2*WIDTH-1:0] data_stage9;

    // Position of the sample at each tracked point. A ROM point lies one
    // cycle ahead of its twiddle multiply.
    wire [8:0] position_input;
    wire [8:0] position_stage2;
    wire [8:0] position_rom3;
    wire [8:0] position_stage4;
    wire [8:0] position_rom5;
    wire [8:0] position_stage6;
    wire [8:0] position_rom7;
    wire [8:0] position_stage8;
    wire [8:0] position_rom9;
    wire [8:0] position_ahead;
    wire [8:0] position_out;
    wire       live_input;
    wire       live_stage2;
    wire       live_rom3;
    wire       live_stage4;
    wire       live_rom5;
    wire       live_stage6;
    wire       live_rom7;
    wire       live_stage8;
    wire       live_rom9;
    wire       live_ahead;
    wire       live_out;
    wire       inverse_input;
    wire       inverse_stage2;
    wire       inverse_rom3;
    wire       inverse_stage4;
    wire       inverse_rom5;
    wire       inverse_stage6;
    wire       inverse_rom7;
    wire       inverse_stage8;
    wire       inverse_rom9;
    wire       inverse_ahead;
    wire       inverse_out;

    // Input position
    // The first sample of a pass stands at the input in the cycle of
    // in_first, so the input point takes its position from in_first. Its
    // register is the point of stage 2, one cycle behind.
    reg [8:0] previous_position;
    reg       previous_live;
    reg       previous_inverse;

    assign position_input = in_first ? 9'd0 : previous_position + 9'd1;
    assign live_input     = in_first ? in_live & enable
                                     : previous_live & enable & (previous_position != 9'd511);
    assign inverse_input  = in_first ? in_inverse : previous_inverse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_position <= 9'd0;
            previous_live     <= 1'b0;
            previous_inverse  <= 1'b0;
        end else begin
            previous_position <= position_input;
            previous_live     <= live_input;
            previous_inverse  <= inverse_input;
        end
    end

    assign position_stage2 = previous_position;
    assign live_stage2     = previous_live;
    assign inverse_stage2  = previous_inverse;

    // Odd stages after a twiddle
    // Each takes its upper-half flag from the ROM point, two cycles later,
    // and the next tracker counts from the ROM point.
    reg [1:0] upper_stage3;
    reg [1:0] upper_stage5;
    reg [1:0] upper_stage7;
    reg [1:0] upper_stage9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_stage3 <= 2'b00;
            upper_stage5 <= 2'b00;
            upper_stage7 <= 2'b00;
            upper_stage9 <= 2'b00;
        end else begin
            upper_stage3 <= {upper_stage3[0], position_rom3[2]};
            upper_stage5 <= {upper_stage5[0], position_rom5[4]};
            upper_stage7 <= {upper_stage7[0], position_rom7[6]};
            upper_stage9 <= {upper_stage9[0], position_rom9[8]};
        end
    end

    // Clock windows
    // A unit is clocked from the first sample of a live pass at its input
    // until the last one has left it, and held still otherwise, also while
    // the engine is disabled. Each window runs from a tracked point at or
    // before the unit to one at or after it, and a twiddle multiply shares
    // the window of the stage after it.
    wire window_stage1 = enable & (live_input  | live_stage2);
    wire window_stage2 = enable & (live_stage2 | live_stage4);
    wire window_stage3 = enable & (live_rom3   | live_stage4);
    wire window_stage4 = enable & (live_stage4 | live_stage6);
    wire window_stage5 = enable & (live_rom5   | live_stage6);
    wire window_stage6 = enable & (live_stage6 | live_stage8);
    wire window_stage7 = enable & (live_rom7   | live_stage8);
    wire window_stage8 = enable & (live_stage8 | live_ahead);
    wire window_stage9 = enable & (live_rom9   | live_out);

    // Stages 1 and 2
    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (1),
        .ROTATE     (0),
        .HALVE      (1),
        .OUTPUT_REG (0)
    ) u_stage1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage1),
        .test_enable   (test_enable),
        .upper         (position_input[0]),
        .rotate        (1'b0),
        .in_data       (in_data),
        .out_data      (data_stage1),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (2),
        .ROTATE     (1),
        .HALVE      (0),
        .OUTPUT_REG (1)
    ) u_stage2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage2),
        .test_enable   (test_enable),
        .upper         (position_stage2[1]),
        .rotate        (position_stage2[0]),
        .in_data       (data_stage1),
        .out_data      (data_stage2),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    // Stages 3 and 4
    position_tracker #(
        .LAG (2)
    ) u_position_rom3 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage2),
        .upstream_live     (live_stage2),
        .upstream_inverse  (inverse_stage2),
        .position          (position_rom3),
        .live              (live_rom3),
        .inverse           (inverse_rom3)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (3)
    ) u_twiddle3 (
        .clk           (clk),
        .enable        (window_stage3),
        .test_enable   (test_enable),
        .position_next (position_rom3),
        .in_data       (data_stage2),
        .out_data      (data_twiddle3)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (4),
        .ROTATE     (0),
        .HALVE      (1),
        .OUTPUT_REG (0)
    ) u_stage3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage3),
        .test_enable   (test_enable),
        .upper         (upper_stage3[1]),
        .rotate        (1'b0),
        .in_data       (data_twiddle3),
        .out_data      (data_stage3),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    position_tracker #(
        .LAG (6)
    ) u_position_stage4 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_rom3),
        .upstream_live     (live_rom3),
        .upstream_inverse  (inverse_rom3),
        .position          (position_stage4),
        .live              (live_stage4),
        .inverse           (inverse_stage4)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (8),
        .ROTATE     (1),
        .HALVE      (0),
        .OUTPUT_REG (1)
    ) u_stage4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage4),
        .test_enable   (test_enable),
        .upper         (position_stage4[3]),
        .rotate        (position_stage4[2]),
        .in_data       (data_stage3),
        .out_data      (data_stage4),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    // Stages 5 and 6
    position_tracker #(
        .LAG (8)
    ) u_position_rom5 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage4),
        .upstream_live     (live_stage4),
        .upstream_inverse  (inverse_stage4),
        .position          (position_rom5),
        .live              (live_rom5),
        .inverse           (inverse_rom5)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (5)
    ) u_twiddle5 (
        .clk           (clk),
        .enable        (window_stage5),
        .test_enable   (test_enable),
        .position_next (position_rom5),
        .in_data       (data_stage4),
        .out_data      (data_twiddle5)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (16),
        .ROTATE     (0),
        .HALVE      (1),
        .OUTPUT_REG (0)
    ) u_stage5 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage5),
        .test_enable   (test_enable),
        .upper         (upper_stage5[1]),
        .rotate        (1'b0),
        .in_data       (data_twiddle5),
        .out_data      (data_stage5),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    position_tracker #(
        .LAG (18)
    ) u_position_stage6 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_rom5),
        .upstream_live     (live_rom5),
        .upstream_inverse  (inverse_rom5),
        .position          (position_stage6),
        .live              (live_stage6),
        .inverse           (inverse_stage6)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (32),
        .ROTATE     (1),
        .HALVE      (0),
        .OUTPUT_REG (1)
    ) u_stage6 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage6),
        .test_enable   (test_enable),
        .upper         (position_stage6[5]),
        .rotate        (position_stage6[4]),
        .in_data       (data_stage5),
        .out_data      (data_stage6),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    // Stages 7 and 8
    position_tracker #(
        .LAG (32)
    ) u_position_rom7 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage6),
        .upstream_live     (live_stage6),
        .upstream_inverse  (inverse_stage6),
        .position          (position_rom7),
        .live              (live_rom7),
        .inverse           (inverse_rom7)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (7)
    ) u_twiddle7 (
        .clk           (clk),
        .enable        (window_stage7),
        .test_enable   (test_enable),
        .position_next (position_rom7),
        .in_data       (data_stage6),
        .out_data      (data_twiddle7)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (64),
        .ROTATE     (0),
        .HALVE      (1),
        .OUTPUT_REG (0)
    ) u_stage7 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage7),
        .test_enable   (test_enable),
        .upper         (upper_stage7[1]),
        .rotate        (1'b0),
        .in_data       (data_twiddle7),
        .out_data      (data_stage7),
        .bist_bus      (bist_bus),
        .bist_mismatch ()
    );

    position_tracker #(
        .LAG (66)
    ) u_position_stage8 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_rom7),
        .upstream_live     (live_rom7),
        .upstream_inverse  (inverse_rom7),
        .position          (position_stage8),
        .live              (live_stage8),
        .inverse           (inverse_stage8)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (128),
        .ROTATE     (1),
        .HALVE      (0),
        .OUTPUT_REG (1)
    ) u_stage8 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage8),
        .test_enable   (test_enable),
        .upper         (position_stage8[7]),
        .rotate        (position_stage8[6]),
        .in_data       (data_stage7),
        .out_data      (data_stage8),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch[1])
    );

    // Stage 9
    position_tracker #(
        .LAG (128)
    ) u_position_rom9 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage8),
        .upstream_live     (live_stage8),
        .upstream_inverse  (inverse_stage8),
        .position          (position_rom9),
        .live              (live_rom9),
        .inverse           (inverse_rom9)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (9)
    ) u_twiddle9 (
        .clk           (clk),
        .enable        (window_stage9),
        .test_enable   (test_enable),
        .position_next (position_rom9),
        .in_data       (data_stage8),
        .out_data      (data_twiddle9)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (256),
        .ROTATE     (0),
        .HALVE      (1),
        .OUTPUT_REG (1)
    ) u_stage9 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (window_stage9),
        .test_enable   (test_enable),
        .upper         (upper_stage9[1]),
        .rotate        (1'b0),
        .in_data       (data_twiddle9),
        .out_data      (data_stage9),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch[0])
    );

    // Output, and two cycles ahead of it
    position_tracker #(
        .LAG (257)
    ) u_position_ahead (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_rom9),
        .upstream_live     (live_rom9),
        .upstream_inverse  (inverse_rom9),
        .position          (position_ahead),
        .live              (live_ahead),
        .inverse           (inverse_ahead)
    );

    position_tracker #(
        .LAG (2)
    ) u_position_out (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_ahead),
        .upstream_live     (live_ahead),
        .upstream_inverse  (inverse_ahead),
        .position          (position_out),
        .live              (live_out),
        .inverse           (inverse_out)
    );

    assign out_data       = data_stage9;
    assign out_position   = position_out;
    assign out_live       = live_out;
    assign out_inverse    = inverse_out;
    assign ahead_position = position_ahead;
    assign ahead_live     = live_ahead;
    assign ahead_inverse  = inverse_ahead;

endmodule
