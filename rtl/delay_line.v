// ---------------------------------------------------------------------------
// delay_line.v
// Flip-flop delay of DEPTH words
// ---------------------------------------------------------------------------

module delay_line #(
    parameter WIDTH = 32,
    parameter DEPTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] in_data,
    output [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] word [0:DEPTH-1];

    integer i;

    always @(posedge clk) begin
        word[0] <= in_data;
        for (i = 1; i < DEPTH; i = i + 1) begin
            word[i] <= word[i-1];
        end
    end

    assign out_data = word[DEPTH-1];

endmodule
