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
    output               ahead_inverse
);

    // Data between units
    wire [2*WIDTH-1:0] data_input;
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

    // Position of the sample entering each unit
    wire [8:0] position_next_input;
    wire [8:0] position_next_twiddle3;
    wire [8:0] position_next_twiddle5;
    wire [8:0] position_next_twiddle7;
    wire [8:0] position_next_twiddle9;
    wire [8:0] position_input;
    wire [8:0] position_stage2;
    wire [8:0] position_twiddle3;
    wire [8:0] position_stage3;
    wire [8:0] position_stage4;
    wire [8:0] position_twiddle5;
    wire [8:0] position_stage5;
    wire [8:0] position_stage6;
    wire [8:0] position_twiddle7;
    wire [8:0] position_stage7;
    wire [8:0] position_stage8;
    wire [8:0] position_twiddle9;
    wire [8:0] position_stage9;
    wire [8:0] position_ahead;
    wire [8:0] position_out;
    wire       live_input;
    wire       live_stage2;
    wire       live_twiddle3;
    wire       live_stage3;
    wire       live_stage4;
    wire       live_twiddle5;
    wire       live_stage5;
    wire       live_stage6;
    wire       live_twiddle7;
    wire       live_stage7;
    wire       live_stage8;
    wire       live_twiddle9;
    wire       live_stage9;
    wire       live_ahead;
    wire       live_out;
    wire       inverse_input;
    wire       inverse_stage2;
    wire       inverse_twiddle3;
    wire       inverse_stage3;
    wire       inverse_stage4;
    wire       inverse_twiddle5;
    wire       inverse_stage5;
    wire       inverse_stage6;
    wire       inverse_twiddle7;
    wire       inverse_stage7;
    wire       inverse_stage8;
    wire       inverse_twiddle9;
    wire       inverse_stage9;
    wire       inverse_ahead;
    wire       inverse_out;

    // Input register and its position
    reg  [2*WIDTH-1:0] input_reg;
    reg  [8:0]         input_position;
    reg                input_live;
    reg                input_inverse;

    assign position_next_input = in_first ? 9'd0 : input_position + 9'd1;

    always @(posedge clk) begin
        input_reg <= in_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_position <= 9'd0;
            input_live     <= 1'b0;
            input_inverse  <= 1'b0;
        end else begin
            input_position <= position_next_input;
            if (in_first) begin
                input_live    <= in_live & enable;
                input_inverse <= in_inverse;
            end else begin
                input_live    <= input_live & enable & (input_position != 9'd511);
            end
        end
    end

    assign data_input       = input_reg;
    assign position_input   = input_position;
    assign live_input       = input_live;
    assign inverse_input    = input_inverse;

    // Stages 1 and 2
    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (1),
        .ROTATE     (0),
        .OUTPUT_REG (0)
    ) u_stage1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_input[0]),
        .rotate   (1'b0),
        .in_data  (data_input),
        .out_data (data_stage1)
    );

    position_tracker #(
        .LAG (1)
    ) u_position_stage2 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_input),
        .upstream_live     (live_input),
        .upstream_inverse  (inverse_input),
        .position_next     (),
        .position          (position_stage2),
        .live              (live_stage2),
        .inverse           (inverse_stage2)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (2),
        .ROTATE     (1),
        .OUTPUT_REG (1)
    ) u_stage2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage2[1]),
        .rotate   (position_stage2[0]),
        .in_data  (data_stage1),
        .out_data (data_stage2)
    );

    // Stages 3 and 4
    position_tracker #(
        .LAG (3)
    ) u_position_twiddle3 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage2),
        .upstream_live     (live_stage2),
        .upstream_inverse  (inverse_stage2),
        .position_next     (position_next_twiddle3),
        .position          (position_twiddle3),
        .live              (live_twiddle3),
        .inverse           (inverse_twiddle3)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (3)
    ) u_twiddle3 (
        .clk           (clk),
        .position_next (position_next_twiddle3),
        .in_data       (data_stage2),
        .out_data      (data_twiddle3)
    );

    position_tracker #(
        .LAG (2)
    ) u_position_stage3 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_twiddle3),
        .upstream_live     (live_twiddle3),
        .upstream_inverse  (inverse_twiddle3),
        .position_next     (),
        .position          (position_stage3),
        .live              (live_stage3),
        .inverse           (inverse_stage3)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (4),
        .ROTATE     (0),
        .OUTPUT_REG (0)
    ) u_stage3 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage3[2]),
        .rotate   (1'b0),
        .in_data  (data_twiddle3),
        .out_data (data_stage3)
    );

    position_tracker #(
        .LAG (4)
    ) u_position_stage4 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage3),
        .upstream_live     (live_stage3),
        .upstream_inverse  (inverse_stage3),
        .position_next     (),
        .position          (position_stage4),
        .live              (live_stage4),
        .inverse           (inverse_stage4)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (8),
        .ROTATE     (1),
        .OUTPUT_REG (1)
    ) u_stage4 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage4[3]),
        .rotate   (position_stage4[2]),
        .in_data  (data_stage3),
        .out_data (data_stage4)
    );

    // Stages 5 and 6
    position_tracker #(
        .LAG (9)
    ) u_position_twiddle5 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage4),
        .upstream_live     (live_stage4),
        .upstream_inverse  (inverse_stage4),
        .position_next     (position_next_twiddle5),
        .position          (position_twiddle5),
        .live              (live_twiddle5),
        .inverse           (inverse_twiddle5)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (5)
    ) u_twiddle5 (
        .clk           (clk),
        .position_next (position_next_twiddle5),
        .in_data       (data_stage4),
        .out_data      (data_twiddle5)
    );

    position_tracker #(
        .LAG (2)
    ) u_position_stage5 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_twiddle5),
        .upstream_live     (live_twiddle5),
        .upstream_inverse  (inverse_twiddle5),
        .position_next     (),
        .position          (position_stage5),
        .live              (live_stage5),
        .inverse           (inverse_stage5)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (16),
        .ROTATE     (0),
        .OUTPUT_REG (0)
    ) u_stage5 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage5[4]),
        .rotate   (1'b0),
        .in_data  (data_twiddle5),
        .out_data (data_stage5)
    );

    position_tracker #(
        .LAG (16)
    ) u_position_stage6 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage5),
        .upstream_live     (live_stage5),
        .upstream_inverse  (inverse_stage5),
        .position_next     (),
        .position          (position_stage6),
        .live              (live_stage6),
        .inverse           (inverse_stage6)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (32),
        .ROTATE     (1),
        .OUTPUT_REG (1)
    ) u_stage6 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage6[5]),
        .rotate   (position_stage6[4]),
        .in_data  (data_stage5),
        .out_data (data_stage6)
    );

    // Stages 7 and 8
    position_tracker #(
        .LAG (33)
    ) u_position_twiddle7 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage6),
        .upstream_live     (live_stage6),
        .upstream_inverse  (inverse_stage6),
        .position_next     (position_next_twiddle7),
        .position          (position_twiddle7),
        .live              (live_twiddle7),
        .inverse           (inverse_twiddle7)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (7)
    ) u_twiddle7 (
        .clk           (clk),
        .position_next (position_next_twiddle7),
        .in_data       (data_stage6),
        .out_data      (data_twiddle7)
    );

    position_tracker #(
        .LAG (2)
    ) u_position_stage7 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_twiddle7),
        .upstream_live     (live_twiddle7),
        .upstream_inverse  (inverse_twiddle7),
        .position_next     (),
        .position          (position_stage7),
        .live              (live_stage7),
        .inverse           (inverse_stage7)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (64),
        .ROTATE     (0),
        .OUTPUT_REG (0)
    ) u_stage7 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage7[6]),
        .rotate   (1'b0),
        .in_data  (data_twiddle7),
        .out_data (data_stage7)
    );

    position_tracker #(
        .LAG (64)
    ) u_position_stage8 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage7),
        .upstream_live     (live_stage7),
        .upstream_inverse  (inverse_stage7),
        .position_next     (),
        .position          (position_stage8),
        .live              (live_stage8),
        .inverse           (inverse_stage8)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (128),
        .ROTATE     (1),
        .OUTPUT_REG (1)
    ) u_stage8 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage8[7]),
        .rotate   (position_stage8[6]),
        .in_data  (data_stage7),
        .out_data (data_stage8)
    );

    // Stage 9
    position_tracker #(
        .LAG (129)
    ) u_position_twiddle9 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage8),
        .upstream_live     (live_stage8),
        .upstream_inverse  (inverse_stage8),
        .position_next     (position_next_twiddle9),
        .position          (position_twiddle9),
        .live              (live_twiddle9),
        .inverse           (inverse_twiddle9)
    );

    twiddle_multiply #(
        .WIDTH (WIDTH),
        .STAGE (9)
    ) u_twiddle9 (
        .clk           (clk),
        .position_next (position_next_twiddle9),
        .in_data       (data_stage8),
        .out_data      (data_twiddle9)
    );

    position_tracker #(
        .LAG (2)
    ) u_position_stage9 (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_twiddle9),
        .upstream_live     (live_twiddle9),
        .upstream_inverse  (inverse_twiddle9),
        .position_next     (),
        .position          (position_stage9),
        .live              (live_stage9),
        .inverse           (inverse_stage9)
    );

    fft_stage #(
        .WIDTH      (WIDTH),
        .SPAN       (256),
        .ROTATE     (0),
        .OUTPUT_REG (1)
    ) u_stage9 (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper    (position_stage9[8]),
        .rotate   (1'b0),
        .in_data  (data_twiddle9),
        .out_data (data_stage9)
    );

    // Output, and two cycles ahead of it
    position_tracker #(
        .LAG (255)
    ) u_position_ahead (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (enable),
        .upstream_position (position_stage9),
        .upstream_live     (live_stage9),
        .upstream_inverse  (inverse_stage9),
        .position_next     (),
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
        .position_next     (),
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
