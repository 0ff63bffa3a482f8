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
// u_position_rom3), so it may differ while enable_reg is 0. No memory test
// is started here: with bist_start free the proof also held, but took
// 1,523 s against the 1,800 s that the own checks allow it.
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
        .rep_write (rep_write), .rep_read (rep_read), .bist_start (1'b0),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (gold_scan)
    );

    mutant_engine_fed_by_top #(.SHORTEST_LOW (SHORTEST_LOW)) mutant (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .block_valid (block_valid), .block_first (block_first), .in_data (in_data),
        .out_valid (mutant_valid), .out_data (mutant_data), .rep_addr (rep_addr),
        .rep_write (rep_write), .rep_read (rep_read), .bist_start (1'b0),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (mutant_scan)
    );

    always @* begin
        window_stage1 : assert (gold.u_engine.u_fft.window_stage1 == mutant.u_engine.u_fft.window_stage1);
        previous_live : assert ((gold.u_engine.u_fft.previous_live & gold.u_engine.enable_reg)
                                == (mutant.u_engine.u_fft.previous_live & mutant.u_engine.enable_reg));
    end

endmodule

// -----------------------------------------------------------------------------
// Engine 99: enable_reg without its reset
// -----------------------------------------------------------------------------

// enable_reg is read by u_control, by the FFT's live flags and clock windows,
// by the replica RAM's port, by spectrum_valid, the product write,
// result_valid and replica_pending. The replica address counts only while
// the RAM is enabled. No input rule is needed. The other registers that
// these read are compared as well, so that the assertions hold by induction.
module miter_engine_99 (
    input        clk_core,
    input        rst_core_n,
    input        enable,
    input        in_valid,
    input        in_first,
    input [31:0] in_data,
    input [8:0]  rep_addr,
    input        rep_we,
    input        rep_re,
    input        bist_start
);

    wire        gold_valid,  mutant_valid;
    wire [31:0] gold_data,   mutant_data;
    wire [5:0]  gold_scan,   mutant_scan;

    pc_engine gold (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable (enable),
        .in_valid (in_valid), .in_first (in_first), .in_data (in_data),
        .out_valid (gold_valid), .out_data (gold_data), .rep_addr (rep_addr),
        .rep_we (rep_we), .rep_re (rep_re), .bist_start (bist_start), .bist_busy (), .bist_fail (),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (gold_scan)
    );

    mutant_pc_engine mutant (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable (enable),
        .in_valid (in_valid), .in_first (in_first), .in_data (in_data),
        .out_valid (mutant_valid), .out_data (mutant_data), .rep_addr (rep_addr),
        .rep_we (rep_we), .rep_re (rep_re), .bist_start (bist_start), .bist_busy (), .bist_fail (),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (mutant_scan)
    );

    wire [8:0] gold_windows = {
        gold.u_fft.window_stage1, gold.u_fft.window_stage2, gold.u_fft.window_stage3,
        gold.u_fft.window_stage4, gold.u_fft.window_stage5, gold.u_fft.window_stage6,
        gold.u_fft.window_stage7, gold.u_fft.window_stage8, gold.u_fft.window_stage9
    };
    wire [8:0] mutant_windows = {
        mutant.u_fft.window_stage1, mutant.u_fft.window_stage2, mutant.u_fft.window_stage3,
        mutant.u_fft.window_stage4, mutant.u_fft.window_stage5, mutant.u_fft.window_stage6,
        mutant.u_fft.window_stage7, mutant.u_fft.window_stage8, mutant.u_fft.window_stage9
    };
    wire [9:0] gold_live = {
        gold.u_fft.previous_live,
        gold.u_fft.u_position_rom3.live_reg,  gold.u_fft.u_position_stage4.live_reg,
        gold.u_fft.u_position_rom5.live_reg,  gold.u_fft.u_position_stage6.live_reg,
        gold.u_fft.u_position_rom7.live_reg,  gold.u_fft.u_position_stage8.live_reg,
        gold.u_fft.u_position_rom9.live_reg,  gold.u_fft.u_position_ahead.live_reg,
        gold.u_fft.u_position_out.live_reg
    };
    wire [9:0] mutant_live = {
        mutant.u_fft.previous_live,
        mutant.u_fft.u_position_rom3.live_reg,  mutant.u_fft.u_position_stage4.live_reg,
        mutant.u_fft.u_position_rom5.live_reg,  mutant.u_fft.u_position_stage6.live_reg,
        mutant.u_fft.u_position_rom7.live_reg,  mutant.u_fft.u_position_stage8.live_reg,
        mutant.u_fft.u_position_rom9.live_reg,  mutant.u_fft.u_position_ahead.live_reg,
        mutant.u_fft.u_position_out.live_reg
    };

    wire [99:0] gold_trackers = {
        gold.u_fft.previous_position,                gold.u_fft.previous_inverse,
        gold.u_fft.u_position_rom3.position_reg,     gold.u_fft.u_position_rom3.inverse_reg,
        gold.u_fft.u_position_stage4.position_reg,   gold.u_fft.u_position_stage4.inverse_reg,
        gold.u_fft.u_position_rom5.position_reg,     gold.u_fft.u_position_rom5.inverse_reg,
        gold.u_fft.u_position_stage6.position_reg,   gold.u_fft.u_position_stage6.inverse_reg,
        gold.u_fft.u_position_rom7.position_reg,     gold.u_fft.u_position_rom7.inverse_reg,
        gold.u_fft.u_position_stage8.position_reg,   gold.u_fft.u_position_stage8.inverse_reg,
        gold.u_fft.u_position_rom9.position_reg,     gold.u_fft.u_position_rom9.inverse_reg,
        gold.u_fft.u_position_ahead.position_reg,    gold.u_fft.u_position_ahead.inverse_reg,
        gold.u_fft.u_position_out.position_reg,      gold.u_fft.u_position_out.inverse_reg
    };
    wire [99:0] mutant_trackers = {
        mutant.u_fft.previous_position,              mutant.u_fft.previous_inverse,
        mutant.u_fft.u_position_rom3.position_reg,   mutant.u_fft.u_position_rom3.inverse_reg,
        mutant.u_fft.u_position_stage4.position_reg, mutant.u_fft.u_position_stage4.inverse_reg,
        mutant.u_fft.u_position_rom5.position_reg,   mutant.u_fft.u_position_rom5.inverse_reg,
        mutant.u_fft.u_position_stage6.position_reg, mutant.u_fft.u_position_stage6.inverse_reg,
        mutant.u_fft.u_position_rom7.position_reg,   mutant.u_fft.u_position_rom7.inverse_reg,
        mutant.u_fft.u_position_stage8.position_reg, mutant.u_fft.u_position_stage8.inverse_reg,
        mutant.u_fft.u_position_rom9.position_reg,   mutant.u_fft.u_position_rom9.inverse_reg,
        mutant.u_fft.u_position_ahead.position_reg,  mutant.u_fft.u_position_ahead.inverse_reg,
        mutant.u_fft.u_position_out.position_reg,    mutant.u_fft.u_position_out.inverse_reg
    };

    always @* begin
        trackers       : assert (gold_trackers == mutant_trackers);
        ports          : assert ({gold.in_valid_reg, gold.in_first_reg, gold.rep_we_reg, gold.rep_re_reg,
                                  gold.rep_addr_reg, gold.product_write}
                                 == {mutant.in_valid_reg, mutant.in_first_reg, mutant.rep_we_reg, mutant.rep_re_reg,
                                     mutant.rep_addr_reg, mutant.product_write});
        control        : assert ({gold.u_control.running, gold.u_control.block_cycle}
                                 == {mutant.u_control.running, mutant.u_control.block_cycle});
        live           : assert (gold_live == mutant_live);
        windows        : assert (gold_windows == mutant_windows);
        replica_enable : assert ({gold.u_replica.memory_en, gold.u_replica.memory_we}
                                 == {mutant.u_replica.memory_en, mutant.u_replica.memory_we});
        replica_address: assert (!gold.u_replica.memory_en
                                 || gold.u_replica.memory_addr == mutant.u_replica.memory_addr);
        results        : assert ({gold.spectrum_valid, gold.u_product.write, gold.result_valid, gold.replica_pending}
                                 == {mutant.spectrum_valid, mutant.u_product.write, mutant.result_valid,
                                     mutant.replica_pending});
    end

endmodule
