// ---------------------------------------------------------------------------
// complex_multiply.v
// Two-stage complex multiply with shift and saturation
// ---------------------------------------------------------------------------

module complex_multiply #(
    parameter WIDTH = 16,
    parameter SHIFT = 14
) (
    input                clk,
    input  [2*WIDTH-1:0] data,
    input  [31:0]        coefficient,
    output [2*WIDTH-1:0] product
);

    // Each coefficient part splits into SPLIT low bits, unsigned, and a
    // signed high part.
    localparam SPLIT = 10;
    localparam LOW   = WIDTH + SPLIT + 2;
    localparam HIGH  = WIDTH + 17 - SPLIT;
    localparam SUM   = WIDTH + 18 - SPLIT;
    localparam KEEP  = SUM - (SHIFT - SPLIT);

    wire signed [WIDTH-1:0]   a_re    = data[WIDTH-1:0];
    wire signed [WIDTH-1:0]   a_im    = data[2*WIDTH-1:WIDTH];
    wire signed [SPLIT:0]     b_re_lo = {1'b0, coefficient[SPLIT-1:0]};
    wire signed [15-SPLIT:0]  b_re_hi = coefficient[15:SPLIT];
    wire signed [SPLIT:0]     b_im_lo = {1'b0, coefficient[SPLIT+15:16]};
    wire signed [15-SPLIT:0]  b_im_hi = coefficient[31:SPLIT+16];

    // ------------------------------------------------------------------
    // Stage 1, partial sums by coefficient part
    // ------------------------------------------------------------------

    // The low sums keep only their bits from SPLIT up. The bits below add
    // no carry to the product, whose own low bits they are, and the shift
    // drops them.
    wire signed [LOW-1:0] low_re = a_re * b_re_lo - a_im * b_im_lo;
    wire signed [LOW-1:0] low_im = a_re * b_im_lo + a_im * b_re_lo;

    reg signed [LOW-SPLIT-1:0] low_re_reg;
    reg signed [LOW-SPLIT-1:0] low_im_reg;
    reg signed [HIGH-1:0]      high_re_reg;
    reg signed [HIGH-1:0]      high_im_reg;

    always @(posedge clk) begin
        low_re_reg  <= low_re[LOW-1:SPLIT];
        low_im_reg  <= low_im[LOW-1:SPLIT];
        high_re_reg <= a_re * b_re_hi - a_im * b_im_hi;
        high_im_reg <= a_re * b_im_hi + a_im * b_re_hi;
    end

    // ------------------------------------------------------------------
    // Stage 2, product, shift and saturation
    // ------------------------------------------------------------------

    // Each sum is the product shifted right by SPLIT. The product leaves
    // unregistered, so the second stage ends in the register that takes it.
    wire signed [SUM-1:0] sum_re = high_re_reg + low_re_reg;
    wire signed [SUM-1:0] sum_im = high_im_reg + low_im_reg;

    wire signed [KEEP-1:0] shifted_re = sum_re[SUM-1:SHIFT-SPLIT];
    wire signed [KEEP-1:0] shifted_im = sum_im[SUM-1:SHIFT-SPLIT];

    wire re_over = (shifted_re[KEEP-1:WIDTH-1] != {(KEEP-WIDTH+1){shifted_re[KEEP-1]}});
    wire im_over = (shifted_im[KEEP-1:WIDTH-1] != {(KEEP-WIDTH+1){shifted_im[KEEP-1]}});

    wire [WIDTH-1:0] limit_re = {shifted_re[KEEP-1], {(WIDTH-1){~shifted_re[KEEP-1]}}};
    wire [WIDTH-1:0] limit_im = {shifted_im[KEEP-1], {(WIDTH-1){~shifted_im[KEEP-1]}}};

    assign product = {im_over ? limit_im : shifted_im[WIDTH-1:0],
                      re_over ? limit_re : shifted_re[WIDTH-1:0]};

endmodule
