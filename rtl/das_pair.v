// ---------------------------------------------------------------------------
// das_pair.v
// Record tracking and pair sum of gauge products
// ---------------------------------------------------------------------------

module das_pair (
    input                    clk_core,
    input                    rst_core_n,
    input                    en_core,
    input                    scan_mode,
    input             [12:0] cfg_record_bins,

    input                    z_valid,
    input                    z_marker,
    input  signed     [24:0] z_high_real,
    input  signed     [24:0] z_low_real,
    input  signed     [24:0] z_high_imag,
    input  signed     [24:0] z_low_imag,

    output reg               bin_valid,
    output reg signed [33:0] bin_real,
    output reg signed [33:0] bin_imag,
    output reg               bin_first,
    output reg               bin_last,
    output reg               bin_first_record
);

    wire        [13:0] last_position = {cfg_record_bins, 1'b0} - 14'd1;

    reg                active;
    reg         [12:0] position;
    reg                record_seen;
    reg                first_record;
    reg  signed [32:0] hold_real;
    reg  signed [32:0] hold_imag;
    wire               hold_clk;
    wire               bin_clk;

    wire signed [33:0] z_high_real_word = {z_high_real[24], z_high_real, 8'd0};
    wire signed [33:0] z_high_imag_word = {z_high_imag[24], z_high_imag, 8'd0};
    wire signed [33:0] z_low_real_word  = {{9{z_low_real[24]}}, z_low_real};
    wire signed [33:0] z_low_imag_word  = {{9{z_low_imag[24]}}, z_low_imag};
    wire signed [33:0] hold_real_word   = {hold_real[32], hold_real};
    wire signed [33:0] hold_imag_word   = {hold_imag[32], hold_imag};

    wire               in_record    = z_valid & (z_marker | active);
    wire        [12:0] now_position = z_marker ? 13'd0 : position;
    wire               now_first    = z_marker ? ~record_seen : first_record;
    wire               pair_second  = in_record & now_position[0];
    wire               now_last     = ({1'b0, now_position} == last_position);

    // -----------------------------------------------------------------------
    // Record position
    // -----------------------------------------------------------------------

    // A record starts on the sample that carries its marker and runs for
    // 2R samples. The acceptance rule keeps records from overlapping.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            active       <= 1'b0;
            position     <= 13'd0;
            record_seen  <= 1'b0;
            first_record <= 1'b0;
        end else if (!en_core) begin
            active       <= 1'b0;
            record_seen  <= 1'b0;
        end else if (in_record) begin
            active       <= ~now_last;
            position     <= now_position + 13'd1;
            first_record <= now_first;
            record_seen  <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Pair sum
    // -----------------------------------------------------------------------

    clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (in_record & ~now_position[0]),
        .test_enable (scan_mode),
        .gclk        (hold_clk)
    );

    // z = high * 256 + low, 33 bits a part
    always @(posedge hold_clk) begin
        hold_real <= z_high_real_word[32:0] + z_low_real_word[32:0];
        hold_imag <= z_high_imag_word[32:0] + z_low_imag_word[32:0];
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= en_core & pair_second;
        end
    end

    clock_gate u_bin_gate (
        .clk         (clk_core),
        .enable      (pair_second),
        .test_enable (scan_mode),
        .gclk        (bin_clk)
    );

    // S[b] = z[s + 2b] + z[s + 2b + 1], 34 bits a part
    always @(posedge bin_clk) begin
        bin_real         <= hold_real_word + z_high_real_word + z_low_real_word;
        bin_imag         <= hold_imag_word + z_high_imag_word + z_low_imag_word;
        bin_first        <= (now_position[12:1] == 12'd0);
        bin_last         <= now_last;
        bin_first_record <= now_first;
    end

endmodule
