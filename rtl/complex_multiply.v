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

    localparam LOW  = WIDTH + 9;
    localparam HIGH = WIDTH + 8;
    localparam FULL = WIDTH + 18;
    localparam KEEP = FULL - SHIFT;

    wire signed [WIDTH-1:0] a_re    = data[WIDTH-1:0];
    wire signed [WIDTH-1:0] a_im    = data[2*WIDTH-1:WIDTH];
    wire signed [8:0]       b_re_lo = {1'b0, coefficient[7:0]};
    wire signed [7:0]       b_re_hi = coefficient[15:8];
    wire signed [8:0]       b_im_lo = {1'b0, coefficient[23:16]};
    wire signed [7:0]       b_im_hi = coefficient[31:24];

    // Partial products, coefficient split into bytes
    reg signed [LOW-1:0]  re_re_lo;
    reg signed [HIGH-1:0] re_re_hi;
    reg signed [LOW-1:0]  im_im_lo;
    reg signed [HIGH-1:0] im_im_hi;
    reg signed [LOW-1:0]  re_im_lo;
    reg signed [HIGH-1:0] re_im_hi;
    reg signed [LOW-1:0]  im_re_lo;
    reg signed [HIGH-1:0] im_re_hi;

    always @(posedge clk) begin
        re_re_lo <= a_re * b_re_lo;
        re_re_hi <= a_re * b_re_hi;
        im_im_lo <= a_im * b_im_lo;
        im_im_hi <= a_im * b_im_hi;
        re_im_lo <= a_re * b_im_lo;
        re_im_hi <= a_re * b_im_hi;
        im_re_lo <= a_im * b_re_lo;
        im_re_hi <= a_im * b_re_hi;
    end

    // Sums
    wire signed [FULL-1:0] wide_re_re_lo = {{(FULL-LOW){re_re_lo[LOW-1]}}, re_re_lo};
    wire signed [FULL-1:0] wide_re_re_hi = {{(FULL-HIGH){re_re_hi[HIGH-1]}}, re_re_hi};
    wire signed [FULL-1:0] wide_im_im_lo = {{(FULL-LOW){im_im_lo[LOW-1]}}, im_im_lo};
    wire signed [FULL-1:0] wide_im_im_hi = {{(FULL-HIGH){im_im_hi[HIGH-1]}}, im_im_hi};
    wire signed [FULL-1:0] wide_re_im_lo = {{(FULL-LOW){re_im_lo[LOW-1]}}, re_im_lo};
    wire signed [FULL-1:0] wide_re_im_hi = {{(FULL-HIGH){re_im_hi[HIGH-1]}}, re_im_hi};
    wire signed [FULL-1:0] wide_im_re_lo = {{(FULL-LOW){im_re_lo[LOW-1]}}, im_re_lo};
    wire signed [FULL-1:0] wide_im_re_hi = {{(FULL-HIGH){im_re_hi[HIGH-1]}}, im_re_hi};

    wire signed [FULL-1:0] high_re = wide_re_re_hi - wide_im_im_hi;
    wire signed [FULL-1:0] high_im = wide_re_im_hi + wide_im_re_hi;
    wire signed [FULL-1:0] full_re = (high_re <<< 8) + wide_re_re_lo - wide_im_im_lo;
    wire signed [FULL-1:0] full_im = (high_im <<< 8) + wide_re_im_lo + wide_im_re_lo;

    wire signed [KEEP-1:0] shifted_re = full_re[FULL-1:SHIFT];
    wire signed [KEEP-1:0] shifted_im = full_im[FULL-1:SHIFT];

    // Saturation to WIDTH bits
    wire re_over = (shifted_re[KEEP-1:WIDTH-1] != {(KEEP-WIDTH+1){shifted_re[KEEP-1]}});
    wire im_over = (shifted_im[KEEP-1:WIDTH-1] != {(KEEP-WIDTH+1){shifted_im[KEEP-1]}});

    wire [WIDTH-1:0] limit_re = {shifted_re[KEEP-1], {(WIDTH-1){~shifted_re[KEEP-1]}}};
    wire [WIDTH-1:0] limit_im = {shifted_im[KEEP-1], {(WIDTH-1){~shifted_im[KEEP-1]}}};

    reg [2*WIDTH-1:0] product_reg;

    always @(posedge clk) begin
        product_reg <= {im_over ? limit_im : shifted_im[WIDTH-1:0],
                        re_over ? limit_re : shifted_re[WIDTH-1:0]};
    end

    assign product = product_reg;

endmodule
