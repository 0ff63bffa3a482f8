// ---------------------------------------------------------------------------
// das_unwrap.v
// Per-bin phase unwrap with state in four banks
// ---------------------------------------------------------------------------

module das_unwrap (
    input              clk_core,
    input              rst_core_n,
    input              en_core,
    input              scan_mode,
    input       [31:0] cfg_amp_threshold,
    input       [4:0]  cfg_mag_shift,

    input              polar_valid,
    input       [11:0] polar_phase,
    input       [29:0] polar_magnitude,
    input              polar_first,
    input              polar_last,
    input              polar_first_record,

    output reg         result_valid,
    output reg  [31:0] result_data,
    output reg         result_first,
    output reg         result_last,

    input       [18:0] bist_bus,
    output      [3:0]  bist_mismatch
);

    localparam [3:0]  FADING_MAX = 4'd15;
    localparam [11:0] FIELD_MAX  = 12'd4095;

    // Free-running slot: reads use cycles with slot 0, writes cycles with
    // slot 1, whatever the record timing.
    reg                slot;

    reg                pending;
    wire               offer;
    wire               take;

    reg                x_valid;
    reg         [11:0] x_phase;
    reg         [29:0] x_magnitude;
    reg         [11:0] x_index;
    reg                x_first;
    reg                x_last;
    reg                x_first_record;
    wire               x_clk;
    wire               x_read;

    wire        [29:0] shifted = x_magnitude >> cfg_mag_shift;

    reg                v_valid;
    reg         [11:0] v_phase;
    reg         [11:0] v_field;
    reg                v_strong;
    reg                v_first;
    reg                v_last;
    reg                v_first_record;
    wire               v_clk;

    reg                w_valid;
    reg         [11:0] w_phase;
    reg         [11:0] w_field;
    reg                w_strong;
    reg                w_first;
    reg                w_last;
    reg                w_first_record;
    wire               w_clk;

    reg                u_valid;
    reg         [11:0] u_phase;
    reg         [11:0] u_field;
    reg                u_strong;
    reg         [11:0] u_index;
    reg                u_first;
    reg                u_last;
    reg                u_first_record;
    wire               u_clk;

    reg         [3:0]  bank_en;
    reg                bank_we;
    reg         [8:0]  bank_addr;
    reg         [63:0] bank_wdata;
    wire        [255:0] bank_rdata;
    wire               wdata_clk;

    reg                buffer_valid;
    reg         [10:0] buffer_word;

    reg         [63:0] pair_word;
    wire               pair_clk;
    wire               result_clk;

    wire               u_write;
    wire        [63:0] bank_word;
    wire               forward;
    wire        [63:0] read_word;
    wire        [63:0] operand;
    wire        [31:0] old_state;
    wire        [11:0] old_previous = old_state[27:16];
    wire        [15:0] old_unwrapped = old_state[15:0];
    wire        [3:0]  old_fading = old_state[31:28];
    wire        [11:0] step = u_phase - old_previous;
    wire        [11:0] new_previous;
    wire        [15:0] new_unwrapped;
    wire        [3:0]  new_fading;
    wire        [31:0] new_state;
    wire        [63:0] new_word;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slot <= 1'b0;
        end else begin
            slot <= ~slot;
        end
    end

    // -----------------------------------------------------------------------
    // Slot alignment
    // -----------------------------------------------------------------------

    // A bin enters stage x only at the end of a slot 0 cycle, waiting one
    // cycle if needed. Bins come at least two cycles apart, so the CORDIC
    // output register holds it meanwhile.
    assign offer = polar_valid | pending;
    assign take  = offer & ~slot;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pending <= 1'b0;
            x_valid <= 1'b0;
            v_valid <= 1'b0;
            w_valid <= 1'b0;
            u_valid <= 1'b0;
        end else begin
            pending <= en_core & offer & slot;
            x_valid <= en_core & take;
            v_valid <= en_core & x_valid;
            w_valid <= en_core & v_valid;
            u_valid <= en_core & w_valid;
        end
    end

    clock_gate u_x_gate (
        .clk         (clk_core),
        .enable      (take),
        .test_enable (scan_mode),
        .gclk        (x_clk)
    );

    always @(posedge x_clk) begin
        x_phase        <= polar_phase;
        x_magnitude    <= polar_magnitude;
        x_index        <= polar_first ? 12'd0 : x_index + 12'd1;
        x_first        <= polar_first;
        x_last         <= polar_last;
        x_first_record <= polar_first_record;
    end

    // -----------------------------------------------------------------------
    // Magnitude field and strength
    // -----------------------------------------------------------------------

    clock_gate u_v_gate (
        .clk         (clk_core),
        .enable      (x_valid),
        .test_enable (scan_mode),
        .gclk        (v_clk)
    );

    always @(posedge v_clk) begin
        v_phase        <= x_phase;
        v_field        <= (shifted[29:12] != 18'd0) ? FIELD_MAX : shifted[11:0];
        v_strong       <= ({2'b00, x_magnitude} >= cfg_amp_threshold);
        v_first        <= x_first;
        v_last         <= x_last;
        v_first_record <= x_first_record;
    end

    clock_gate u_w_gate (
        .clk         (clk_core),
        .enable      (v_valid),
        .test_enable (scan_mode),
        .gclk        (w_clk)
    );

    always @(posedge w_clk) begin
        w_phase        <= v_phase;
        w_field        <= v_field;
        w_strong       <= v_strong;
        w_first        <= v_first;
        w_last         <= v_last;
        w_first_record <= v_first_record;
    end

    clock_gate u_u_gate (
        .clk         (clk_core),
        .enable      (w_valid),
        .test_enable (scan_mode),
        .gclk        (u_clk)
    );

    always @(posedge u_clk) begin
        u_phase        <= w_phase;
        u_field        <= w_field;
        u_strong       <= w_strong;
        u_index        <= w_first ? 12'd0 : u_index + 12'd1;
        u_first        <= w_first;
        u_last         <= w_last;
        u_first_record <= w_first_record;
    end

    // -----------------------------------------------------------------------
    // State banks
    // -----------------------------------------------------------------------

    // Bin b lives in word b >> 1, which is in bank b >> 10 at address
    // (b >> 1) mod 512. The read for an even bin leaves from stage x in a
    // slot 1 cycle, so the word reaches the capture register as the bin
    // reaches stage u. The first record reads only the last word of an
    // odd record, whose upper half must be kept.
    assign x_read  = x_valid & ~x_index[0] & (~x_first_record | x_last);
    assign u_write = u_valid & (u_index[0] | u_last);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bank_en <= 4'd0;
            bank_we <= 1'b0;
        end else if (slot) begin
            bank_en <= x_read ? (4'd1 << x_index[11:10]) : 4'd0;
            bank_we <= 1'b0;
        end else begin
            bank_en <= u_write ? (4'd1 << u_index[11:10]) : 4'd0;
            bank_we <= u_write;
        end
    end

    always @(posedge clk_core) begin
        if (slot) begin
            bank_addr <= x_index[9:1];
        end else begin
            bank_addr <= u_index[9:1];
        end
    end

    // The write data register doubles as the one-word write buffer.
    clock_gate u_wdata_gate (
        .clk         (clk_core),
        .enable      (u_write),
        .test_enable (scan_mode),
        .gclk        (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        bank_wdata  <= new_word;
        buffer_word <= u_index[11:1];
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            buffer_valid <= 1'b0;
        end else if (!en_core) begin
            buffer_valid <= 1'b0;
        end else if (u_write) begin
            buffer_valid <= 1'b1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            // Both halves of a word hold a bin's whole state
            // Bank 0 observes the port that all four banks share
            mem_1p_512x64 #(
                .CHECK_MASK   (64'hFFFF_FFFF_FFFF_FFFF),
                .OBSERVE_PORT (b == 0)
            ) u_bank (
                .clk           (clk_core),
                .en            (bank_en[b]),
                .we            (bank_we),
                .addr          (bank_addr),
                .wr_data       (bank_wdata),
                .rd_data       (bank_rdata[64*b+63:64*b]),
                .bist_bus      (bist_bus),
                .bist_mismatch (bist_mismatch[b]),
                .scan_mode     (scan_mode)
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Update
    // -----------------------------------------------------------------------

    // The read of a word is issued one cycle before the write of the word
    // completed by the bin just ahead, so that write is taken from the buffer.
    assign bank_word = bank_rdata[64*u_index[11:10] +: 64];
    assign forward   = buffer_valid & (buffer_word == u_index[11:1]);
    assign read_word = forward ? bank_wdata : bank_word;
    assign operand   = u_index[0] ? pair_word : read_word;
    assign old_state = u_index[0] ? operand[63:32] : operand[31:0];

    assign new_previous  = (u_first_record | u_strong) ? u_phase : old_previous;
    assign new_unwrapped = u_first_record ? {{4{u_phase[11]}}, u_phase} :
                           u_strong       ? old_unwrapped + {{4{step[11]}}, step} :
                                            old_unwrapped;
    assign new_fading    = u_first_record ? {3'd0, ~u_strong} :
                           u_strong       ? 4'd0 :
                           (old_fading == FADING_MAX) ? FADING_MAX : old_fading + 4'd1;

    assign new_state = {new_fading, new_previous, new_unwrapped};
    assign new_word  = u_index[0] ? {new_state, operand[31:0]} : {operand[63:32], new_state};

    clock_gate u_pair_gate (
        .clk         (clk_core),
        .enable      (u_valid & ~u_index[0]),
        .test_enable (scan_mode),
        .gclk        (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_word <= new_word;
    end

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= en_core & u_valid;
        end
    end

    clock_gate u_result_gate (
        .clk         (clk_core),
        .enable      (u_valid),
        .test_enable (scan_mode),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        result_data  <= {new_fading, u_field, new_unwrapped};
        result_first <= u_first;
        result_last  <= u_last;
    end

endmodule
