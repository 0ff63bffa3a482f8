// ---------------------------------------------------------------------------
// product_file.v
// Register file for the last products of a pass
// ---------------------------------------------------------------------------

module product_file #(
    parameter WIDTH = 16,
    parameter WORDS = 17
) (
    input                clk,
    input                test_enable,
    input                shift,
    input  [2*WIDTH-1:0] in_data,
    input  [5:0]         read_index,
    output [2*WIDTH-1:0] out_data
);

    wire              file_clk;
    reg [2*WIDTH-1:0] word [0:WORDS-1];
    reg [2*WIDTH-1:0] selected;

    integer i;

    // Clock runs only while products are shifted in
    clock_gate u_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (test_enable),
        .gclk        (file_clk)
    );

    always @(posedge file_clk) begin
        word[0] <= in_data;
        for (i = 1; i < WORDS; i = i + 1) begin
            word[i] <= word[i-1];
        end
    end

    // Read select, defined for every index
    always @(*) begin
        selected = word[0];
        for (i = 1; i < WORDS; i = i + 1) begin
            if (read_index == i[5:0]) begin
                selected = word[i];
            end
        end
    end

    assign out_data = selected;

endmodule
