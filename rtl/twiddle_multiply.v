// ---------------------------------------------------------------------------
// twiddle_multiply.v
// Twiddle ROM and multiplier ahead of an odd stage
// ---------------------------------------------------------------------------

module twiddle_multiply #(
    parameter WIDTH = 16,
    parameter STAGE = 3
) (
    input                clk,
    input                enable,
    input                test_enable,
    input  [8:0]         position_next,
    input  [2*WIDTH-1:0] in_data,
    output [2*WIDTH-1:0] out_data
);

    wire [31:0] rom_word;
    reg  [31:0] twiddle;
    wire        multiply_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (multiply_clk)
    );

    // Table lookup
    // The ROM is read with the position of the next sample, which a
    // tracker one cycle ahead holds in its register, so that the twiddle
    // register lines up with in_data.
    generate
        if (STAGE == 3) begin : g_stage3
            twiddle_rom_3 u_rom (
                .position (position_next[3:0]),
                .twiddle  (rom_word)
            );
        end else if (STAGE == 5) begin : g_stage5
            twiddle_rom_5 u_rom (
                .position (position_next[5:0]),
                .twiddle  (rom_word)
            );
        end else if (STAGE == 7) begin : g_stage7
            twiddle_rom_7 u_rom (
                .position (position_next[7:0]),
                .twiddle  (rom_word)
            );
        end else begin : g_stage9
            twiddle_rom_9 u_rom (
                .position (position_next),
                .twiddle  (rom_word)
            );
        end
    endgenerate

    always @(posedge multiply_clk) begin
        twiddle <= rom_word;
    end

    complex_multiply #(
        .WIDTH (WIDTH),
        .SHIFT (14)
    ) u_multiply (
        .clk         (multiply_clk),
        .data        (in_data),
        .coefficient (twiddle),
        .product     (out_data)
    );

endmodule
