// =============================================================================
// mutant_miters.sv           Design and mutant side by side for proofs
// =============================================================================

// Each miter drives the harness of the design (gold) and of the mutant, whose
// modules carry the prefix mutant_, with the same inputs, and asserts that
// every signal that reads the mutated logic is equal in both. All other
// logic of the two engines is the same and reads only those signals, so
// equal signals in every cycle from reset on give equal registers and
// outputs. The compare points are named with each miter.

// -----------------------------------------------------------------------------
// Top 92: live_input set by any FFT start, enable low for two cycles or more
// -----------------------------------------------------------------------------

// live_input is read by previous_live and by window_stage1. previous_live is
// read only together with the engine's enable (live_input, window_stage2,
// u_position_rom3), so it may differ while enable_reg is 0.
module miter_top_92 #(
    parameter SHORTEST_LOW = 2
) (
    input        clk_core,
    input        rst_core_n,
    input        enable_request,
    input        block_valid,
    input        block_first,
    input [31:0] in_data,
    input [8:0]  rep_addr,
    input        rep_write,
    input        rep_read
);

    wire        gold_valid,  mutant_valid;
    wire [31:0] gold_data,   mutant_data;
    wire [5:0]  gold_scan,   mutant_scan;

    engine_fed_by_top #(.SHORTEST_LOW (SHORTEST_LOW)) gold (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .block_valid (block_valid), .block_first (block_first), .in_data (in_data),
        .out_valid (gold_valid), .out_data (gold_data), .rep_addr (rep_addr),
        .rep_write (rep_write), .rep_read (rep_read),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (gold_scan)
    );

    mutant_engine_fed_by_top #(.SHORTEST_LOW (SHORTEST_LOW)) mutant (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .block_valid (block_valid), .block_first (block_first), .in_data (in_data),
        .out_valid (mutant_valid), .out_data (mutant_data), .rep_addr (rep_addr),
        .rep_write (rep_write), .rep_read (rep_read),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (mutant_scan)
    );

    always @* begin
        window_stage1 : assert (gold.u_engine.u_fft.window_stage1 == mutant.u_engine.u_fft.window_stage1);
        previous_live : assert ((gold.u_engine.u_fft.previous_live & gold.u_engine.enable_reg)
                                == (mutant.u_engine.u_fft.previous_live & mutant.u_engine.enable_reg));
    end

endmodule
