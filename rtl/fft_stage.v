// ---------------------------------------------------------------------------
// fft_stage.v
// Delay-feedback radix-2 butterfly stage
// ---------------------------------------------------------------------------

module fft_stage #(
    parameter WIDTH      = 16,
    parameter SPAN       = 1,
    parameter ROTATE     = 0,
    parameter HALVE      = 1,
    parameter OUTPUT_REG = 1
) (
    input                clk,
    input                rst_n,
    input                enable,
    input                test_enable,
    input                upper,
    input                rotate,
    input  [2*WIDTH-1:0] in_data,
    output [2*WIDTH-1:0] out_data,
    input  [18:0]        bist_bus,
    output               bist_mismatch
);

    wire [2*WIDTH-1:0] delayed;
    wire [2*WIDTH-1:0] delay_in;
    wire [2*WIDTH-1:0] sum;
    wire [2*WIDTH-1:0] difference;
    wire [2*WIDTH-1:0] stage_out;
    wire               stage_clk;
    wire               turn;

    wire signed [WIDTH-1:0] u_re = delayed[WIDTH-1:0];
    wire signed [WIDTH-1:0] u_im = delayed[2*WIDTH-1:WIDTH];
    wire signed [WIDTH-1:0] v_re = in_data[WIDTH-1:0];
    wire signed [WIDTH-1:0] v_im = in_data[2*WIDTH-1:WIDTH];

    // Multiply by -j
    // The negation of v_re is folded into the sums, so nothing overflows at
    // the most negative value.
    assign turn = (ROTATE != 0) && rotate;

    wire signed [WIDTH-1:0] op_re = turn ? v_im : v_re;
    wire signed [WIDTH-1:0] op_im = turn ? v_re : v_im;

    // Butterfly
    wire signed [WIDTH:0] sum_re  = u_re + op_re;
    wire signed [WIDTH:0] diff_re = u_re - op_re;
    wire signed [WIDTH:0] sum_im  = turn ? u_im - op_im : u_im + op_im;
    wire signed [WIDTH:0] diff_im = turn ? u_im + op_im : u_im - op_im;

    function [WIDTH-1:0] saturate;
        input [WIDTH:0] value;
        begin
            if (value[WIDTH] != value[WIDTH-1]) begin
                saturate = {value[WIDTH], {(WIDTH-1){~value[WIDTH]}}};
            end else begin
                saturate = value[WIDTH-1:0];
            end
        end
    endfunction

    // Scaling
    generate
        if (HALVE != 0) begin : g_halve
            assign sum        = {sum_im[WIDTH:1], sum_re[WIDTH:1]};
            assign difference = {diff_im[WIDTH:1], diff_re[WIDTH:1]};
        end else begin : g_saturate
            assign sum        = {saturate(sum_im), saturate(sum_re)};
            assign difference = {saturate(diff_im), saturate(diff_re)};
        end
    endgenerate

    // Feedback
    assign delay_in  = upper ? difference : in_data;
    assign stage_out = upper ? sum : delayed;

    // The delay and the output register hold still outside the window of
    // a live pass. A delay of 8 words or more is split into banks with
    // gates of their own, so that one bank in each enabled cycle is
    // clocked.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (stage_clk)
    );

    generate
        if (SPAN >= 128) begin : g_memory
            delay_memory #(
                .WIDTH (2*WIDTH),
                .DEPTH (SPAN)
            ) u_delay (
                .clk           (clk),
                .rst_n         (rst_n),
                .enable        (enable),
                .test_enable   (test_enable),
                .in_data       (delay_in),
                .out_data      (delayed),
                .bist_bus      (bist_bus),
                .bist_mismatch (bist_mismatch)
            );
        end else if (SPAN >= 8) begin : g_banks
            delay_banks #(
                .WIDTH (2*WIDTH),
                .DEPTH (SPAN),
                .BANKS ((SPAN >= 32) ? 8 : (SPAN >= 16) ? 4 : 2)
            ) u_delay (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (enable),
                .test_enable (test_enable),
                .in_data     (delay_in),
                .out_data    (delayed)
            );

            assign bist_mismatch = 1'b0;
        end else begin : g_flops
            delay_line #(
                .WIDTH (2*WIDTH),
                .DEPTH (SPAN)
            ) u_delay (
                .clk      (stage_clk),
                .in_data  (delay_in),
                .out_data (delayed)
            );

            assign bist_mismatch = 1'b0;
        end

        if (OUTPUT_REG != 0) begin : g_output_reg
            reg [2*WIDTH-1:0] out_reg;

            always @(posedge stage_clk) begin
                out_reg <= stage_out;
            end

            assign out_data = out_reg;
        end else begin : g_output_wire
            assign out_data = stage_out;
        end
    endgenerate

endmodule
