// =============================================================================
// mutant_miters_rules.sv     Miters of extra reads and of top 92 with BIST
// =============================================================================

// -----------------------------------------------------------------------------
// Engine 90 and 100: extra reads of the replica or product RAM
// -----------------------------------------------------------------------------

// The macros are black boxes, so the miter follows what each one holds. A
// port read sets the macro's output to the addressed word, and a write leaves
// it as it is. When both copies write alike and read the same address, or
// neither reads, their outputs stay equal, and the capture register takes the
// output one edge later. An extra read makes them differ until both read the
// same word again. The miter asserts that no capture register is used while
// the copies' words may differ, and that every write is the same in both.
module read_history (
    input       clk_core,
    input       gold_read,
    input       mutant_read,
    input [8:0] gold_address,
    input [8:0] mutant_address,
    output reg  capture_differs
);

    reg word_differs;

    always @(posedge clk_core) begin
        if (gold_read && mutant_read) begin
            word_differs <= gold_address != mutant_address;
        end else if (gold_read || mutant_read) begin
            word_differs <= 1'b1;
        end
        capture_differs <= word_differs;
    end

endmodule

// The words of the replica capture register are used by the multiply while
// spectrum_valid is set, by the output while a read-back leaves and by the
// memory test's compare. Those of the product capture register are used at
// the FFT input while the inverse pass reads the RAM and by the compare.
// Either mutant changes only the port of one macro, so every register of the
// two copies stays equal while these assertions hold. The helpers below
// make the assertions inductive, so that k-induction proves them in a few
// steps: a forward pass is tied to block_cycle, the output point to the
// ahead point's reads two cycles earlier, and the memory test to a disabled
// and idle engine. The bad inputs leave the helpers out (HELPERS = 0), so
// that only the compare points can fail.
module miter_engine_reads #(
    parameter HELPERS         = 1,
    parameter READ_WITH_WRITE = 0
) (
    input        clk_core,
    input        rst_core_n,
    input        enable_request,
    input        bist_request,
    input        in_valid,
    input        in_first,
    input [31:0] in_data,
    input [8:0]  rep_addr,
    input        rep_we,
    input        rep_re
);

    wire        gold_valid,  mutant_valid;
    wire [31:0] gold_data,   mutant_data;
    wire [3:0]  gold_fail,   mutant_fail;

    engine_memory_rule #(.READ_WITH_WRITE (READ_WITH_WRITE)) gold (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .bist_request (bist_request), .in_valid (in_valid), .in_first (in_first), .in_data (in_data),
        .out_valid (gold_valid), .out_data (gold_data), .rep_addr (rep_addr), .rep_we (rep_we),
        .rep_re (rep_re), .bist_fail (gold_fail)
    );

    mutant_engine_memory_rule #(.READ_WITH_WRITE (READ_WITH_WRITE)) mutant (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .bist_request (bist_request), .in_valid (in_valid), .in_first (in_first), .in_data (in_data),
        .out_valid (mutant_valid), .out_data (mutant_data), .rep_addr (rep_addr), .rep_we (rep_we),
        .rep_re (rep_re), .bist_fail (mutant_fail)
    );

    // Port as the macro takes it, from the BIST pins while BIST_EN is set
    `define MACRO_READ(w)    (w.bist_en ? w.bist_read : (w.memory_men & ~w.we))
    `define MACRO_WRITE(w)   (w.bist_en ? w.bist_write : (w.memory_men & w.we))
    `define MACRO_ADDRESS(w) (w.bist_en ? w.bist_addr : w.addr)

    wire replica_differs, product_differs;

    read_history replica_history (
        .clk_core        (clk_core),
        .gold_read       (`MACRO_READ(gold.u_engine.u_replica.u_memory)),
        .mutant_read     (`MACRO_READ(mutant.u_engine.u_replica.u_memory)),
        .gold_address    (`MACRO_ADDRESS(gold.u_engine.u_replica.u_memory)),
        .mutant_address  (`MACRO_ADDRESS(mutant.u_engine.u_replica.u_memory)),
        .capture_differs (replica_differs)
    );

    read_history product_history (
        .clk_core        (clk_core),
        .gold_read       (`MACRO_READ(gold.u_engine.u_product.u_memory)),
        .mutant_read     (`MACRO_READ(mutant.u_engine.u_product.u_memory)),
        .gold_address    (`MACRO_ADDRESS(gold.u_engine.u_product.u_memory)),
        .mutant_address  (`MACRO_ADDRESS(mutant.u_engine.u_product.u_memory)),
        .capture_differs (product_differs)
    );

    wire replica_write_gold   = `MACRO_WRITE(gold.u_engine.u_replica.u_memory);
    wire replica_write_mutant = `MACRO_WRITE(mutant.u_engine.u_replica.u_memory);
    wire product_write_gold   = `MACRO_WRITE(gold.u_engine.u_product.u_memory);
    wire product_write_mutant = `MACRO_WRITE(mutant.u_engine.u_product.u_memory);

    wire replica_used = gold.u_engine.spectrum_valid | gold.u_engine.replica_pending[1]
                        | gold.u_engine.u_replica.u_memory.u_compare.check;
    wire product_used = (gold.u_engine.inverse_select & ~gold.u_engine.file_read)
                        | gold.u_engine.u_product.u_memory.u_compare.check;

    always @* begin
        replica_writes : assert (replica_write_gold == replica_write_mutant
                                 && (!replica_write_gold || `MACRO_ADDRESS(gold.u_engine.u_replica.u_memory)
                                                            == `MACRO_ADDRESS(mutant.u_engine.u_replica.u_memory)));
        product_writes : assert (product_write_gold == product_write_mutant
                                 && (!product_write_gold || `MACRO_ADDRESS(gold.u_engine.u_product.u_memory)
                                                            == `MACRO_ADDRESS(mutant.u_engine.u_product.u_memory)));
        replica_word   : assert (!replica_used || !replica_differs);
        product_word   : assert (!product_used || !product_differs);
    end

    `undef MACRO_READ
    `undef MACRO_WRITE
    `undef MACRO_ADDRESS

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------

    // Registers that the compare points read, equal in both copies
    `define TRACKER(e, name) e.u_engine.u_fft.name.position_reg, e.u_engine.u_fft.name.live_reg, \
                             e.u_engine.u_fft.name.inverse_reg
    `define ENGINE_STATE(e) { \
        e.release_delay, e.start_previous, e.start_earlier, \
        e.u_engine.enable_reg, e.u_engine.in_valid_reg, e.u_engine.in_first_reg, e.u_engine.rep_re_reg, \
        e.u_engine.rep_we_reg, e.u_engine.rep_addr_reg, e.u_engine.bist_start_reg, e.u_engine.bist_busy_reg, \
        e.u_engine.replica_pending, e.u_engine.product_write, e.u_engine.product_position, \
        e.u_engine.u_control.running, e.u_engine.u_control.block_cycle, e.u_engine.u_control.file_read_reg, \
        e.u_engine.u_mbist.testing, e.u_engine.u_mbist.index, e.u_engine.u_mbist.second, \
        e.u_engine.u_mbist.element, e.u_engine.u_mbist.checkerboard, e.u_engine.u_mbist.en_reg, \
        e.u_engine.u_mbist.en_d1, e.u_engine.u_mbist.en_d2, e.u_engine.u_mbist.read_d1, e.u_engine.u_mbist.read_d2, \
        e.u_engine.u_fft.previous_position, e.u_engine.u_fft.previous_live, e.u_engine.u_fft.previous_inverse, \
        `TRACKER(e, u_position_rom3), `TRACKER(e, u_position_stage4), `TRACKER(e, u_position_rom5), \
        `TRACKER(e, u_position_stage6), `TRACKER(e, u_position_rom7), `TRACKER(e, u_position_stage8), \
        `TRACKER(e, u_position_rom9), `TRACKER(e, u_position_ahead), `TRACKER(e, u_position_out) }

    wire [10:0] block_cycle = gold.u_engine.u_control.block_cycle;
    wire        running     = gold.u_engine.u_control.running;
    wire        enabled     = gold.u_engine.enable_reg;
    wire        busy        = gold.u_engine.u_mbist.busy;
    wire [2:0]  release_stage = gold.release_delay;

    // A forward pass at a tracker of cumulative lag K holds position p only
    // while the block runs, with block_cycle at most p + K.
    `define FORWARD(name, lag) (!(gold.u_engine.u_fft.name.live_reg && !gold.u_engine.u_fft.name.inverse_reg) \
        || (running && block_cycle <= {2'b00, gold.u_engine.u_fft.name.position_reg} + lag))

    // The ahead point's read condition one and two cycles back
    wire       ahead_read = enabled & gold.u_engine.u_fft.u_position_ahead.live_reg
                            & ~gold.u_engine.u_fft.u_position_ahead.inverse_reg;
    wire [8:0] ahead      = gold.u_engine.u_fft.u_position_ahead.position_reg;
    wire [8:0] out        = gold.u_engine.u_fft.u_position_out.position_reg;
    wire       out_read   = enabled & gold.u_engine.u_fft.u_position_out.live_reg
                            & ~gold.u_engine.u_fft.u_position_out.inverse_reg;
    reg        ahead_read_1, ahead_read_2;
    reg  [8:0] ahead_1, ahead_2;

    always @(posedge clk_core) begin
        ahead_read_1 <= ahead_read;
        ahead_read_2 <= ahead_read_1;
        ahead_1      <= ahead;
        ahead_2      <= ahead_1;
    end

    always @* if (HELPERS != 0) begin
        shared_state    : assert (`ENGINE_STATE(gold) == `ENGINE_STATE(mutant));

        // Memory test only while disabled and idle
        release_order   : assert (release_stage == 3'b000 || release_stage == 3'b001 || release_stage == 3'b011 || release_stage == 3'b111);
        release_first   : assert (release_stage != 3'b001 || !(gold.u_engine.u_mbist.en_reg || gold.u_engine.u_mbist.testing));
        release_second  : assert (release_stage != 3'b011 || !(gold.u_engine.u_mbist.en_reg || gold.u_engine.u_mbist.en_d1
                                                         || gold.u_engine.u_mbist.testing));
        start_seen      : assert (gold.u_engine.bist_start_reg == gold.start_previous);
        busy_held       : assert (!(release_stage[2] && busy) || gold.u_engine.bist_busy_reg || gold.start_earlier);
        enabled_idle    : assert (!enabled || !(busy || gold.u_engine.bist_start_reg));
        running_idle    : assert (!running || !busy);
        strobe_idle     : assert (!gold.u_engine.rep_re_reg || !(busy || gold.u_engine.rep_we_reg));
        test_chain_1    : assert (!(gold.u_engine.u_mbist.testing && gold.u_engine.u_mbist.en_d1)
                                  || gold.u_engine.u_mbist.en_reg);
        test_chain_2    : assert (!(gold.u_engine.u_mbist.testing && gold.u_engine.u_mbist.en_d2)
                                  || gold.u_engine.u_mbist.en_d1);
        test_read_1     : assert (!gold.u_engine.u_mbist.read_d1
                                  || !(replica_history.word_differs || product_history.word_differs));
        test_read_2     : assert (!gold.u_engine.u_mbist.read_d2 || !(replica_differs || product_differs));

        // Product reads
        block_range     : assert (!running || (block_cycle >= 11'd1 && block_cycle <= 11'd1535));
        forward_input   : assert (!(gold.u_engine.u_fft.previous_live && !gold.u_engine.u_fft.previous_inverse)
                                  || (running && block_cycle <= {2'b00, gold.u_engine.u_fft.previous_position} + 11'd1));
        forward_rom3    : assert (`FORWARD(u_position_rom3, 11'd3));
        forward_stage4  : assert (`FORWARD(u_position_stage4, 11'd9));
        forward_rom5    : assert (`FORWARD(u_position_rom5, 11'd17));
        forward_stage6  : assert (`FORWARD(u_position_stage6, 11'd35));
        forward_rom7    : assert (`FORWARD(u_position_rom7, 11'd67));
        forward_stage8  : assert (`FORWARD(u_position_stage8, 11'd133));
        forward_rom9    : assert (`FORWARD(u_position_rom9, 11'd261));
        forward_ahead   : assert (`FORWARD(u_position_ahead, 11'd518));
        forward_out     : assert (`FORWARD(u_position_out, 11'd520));
        forward_write   : assert (!gold.u_engine.product_write
                                  || (running && block_cycle <= {2'b00, gold.u_engine.product_position} + 11'd521));
        product_fresh   : assert (!(running && block_cycle >= 11'd1023 && block_cycle <= 11'd1534)
                                  || !product_history.word_differs);
        product_capture : assert (!(running && block_cycle >= 11'd1024) || !product_differs);

        // Replica reads
        pending_read    : assert (!gold.u_engine.replica_pending[0] || !replica_history.word_differs);
        pending_capture : assert (!gold.u_engine.replica_pending[1] || !replica_differs);
        ahead_fresh     : assert (!ahead_read_1 || !replica_history.word_differs);
        ahead_capture   : assert (!ahead_read_2 || !replica_differs);
        out_two_back    : assert (!out_read || (ahead_read_2 && ahead_2 == out));
        out_one_back    : assert (!(out_read && out <= 9'd510) || (ahead_read_1 && ahead_1 == out + 9'd1)
                                  || ahead_1 == 9'd0);
        out_now         : assert (!(out_read && out <= 9'd509) || (ahead_read && ahead == out + 9'd2)
                                  || ahead == 9'd0 || (ahead == 9'd1 && ahead_1 == 9'd0));
    end

    `undef TRACKER
    `undef ENGINE_STATE
    `undef FORWARD

endmodule

// -----------------------------------------------------------------------------
// Top 92 with the memory test free
// -----------------------------------------------------------------------------

// The compare points of miter_top_92 with bist_start a free input. The
// helper assertions make the proof inductive in a few steps, so that it no
// longer rests on the search order of abc pdr. The two copies share every
// register that the compare points read but previous_live, which may differ
// only in the cycles after an inverse start met by a falling enable. Enable
// is then low, and it stays low for one more cycle (helpers).
module miter_top_92_bist #(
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
    input        rep_read,
    input        bist_start
);

    wire        gold_valid,  mutant_valid;
    wire [31:0] gold_data,   mutant_data;
    wire [5:0]  gold_scan,   mutant_scan;

    engine_fed_by_top #(.SHORTEST_LOW (SHORTEST_LOW)) gold (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .block_valid (block_valid), .block_first (block_first), .in_data (in_data),
        .out_valid (gold_valid), .out_data (gold_data), .rep_addr (rep_addr),
        .rep_write (rep_write), .rep_read (rep_read), .bist_start (bist_start),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (gold_scan)
    );

    mutant_engine_fed_by_top #(.SHORTEST_LOW (SHORTEST_LOW)) mutant (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .enable_request (enable_request),
        .block_valid (block_valid), .block_first (block_first), .in_data (in_data),
        .out_valid (mutant_valid), .out_data (mutant_data), .rep_addr (rep_addr),
        .rep_write (rep_write), .rep_read (rep_read), .bist_start (bist_start),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (mutant_scan)
    );

    wire [24:0] gold_state = {
        gold.enable_previous, gold.u_engine.enable_reg, gold.u_engine.in_valid_reg,
        gold.u_engine.in_first_reg, gold.u_engine.u_control.running,
        gold.u_engine.u_control.block_cycle, gold.u_engine.u_fft.previous_position
    };
    wire [24:0] mutant_state = {
        mutant.enable_previous, mutant.u_engine.enable_reg, mutant.u_engine.in_valid_reg,
        mutant.u_engine.in_first_reg, mutant.u_engine.u_control.running,
        mutant.u_engine.u_control.block_cycle, mutant.u_engine.u_fft.previous_position
    };

    wire live_differs = gold.u_engine.u_fft.previous_live != mutant.u_engine.u_fft.previous_live;

    always @* begin
        window_stage1 : assert (gold.u_engine.u_fft.window_stage1 == mutant.u_engine.u_fft.window_stage1);
        previous_live : assert ((gold.u_engine.u_fft.previous_live & gold.u_engine.enable_reg)
                                == (mutant.u_engine.u_fft.previous_live & mutant.u_engine.enable_reg));
    end

    // Helpers, true only for an enable low for two cycles at least
    generate
        if (SHORTEST_LOW >= 2) begin : g_helpers
            always @* begin
                shared_state  : assert (gold_state == mutant_state);
                enable_held   : assert (!gold.u_engine.enable_reg || gold.enable_previous);
                first_enabled : assert (!gold.u_engine.in_first_reg || gold.u_engine.enable_reg);
                running_low   : assert (!(gold.u_engine.u_control.running && !gold.u_engine.enable_reg)
                                        || !gold.enable_previous);
                live_settles  : assert (!live_differs
                                        || !(gold.u_engine.enable_reg || gold.u_engine.u_control.running
                                             || gold.u_engine.in_first_reg));
            end
        end
    endgenerate

endmodule
