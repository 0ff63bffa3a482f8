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
    input  signed     [32:0] z_real,
    input  signed     [32:0] z_imag,

    output reg               bin_valid,
    output reg signed [33:0] bin_real,
    output reg signed [33:0] bin_imag,
    output reg        [11:0] bin_index,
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

    always @(posedge hold_clk) begin
        hold_real <= z_real;
        hold_imag <= z_imag;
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
        bin_real         <= hold_real + z_real;
        bin_imag         <= hold_imag + z_imag;
        bin_index        <= now_position[12:1];
        bin_first        <= (now_position[12:1] == 12'd0);
        bin_last         <= now_last;
        bin_first_record <= now_first;
    end

endmodule
