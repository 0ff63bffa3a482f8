// ---------------------------------------------------------------------------
// das_cordic.v
// Vectoring CORDIC, phase and magnitude of a bin
// ---------------------------------------------------------------------------

module das_cordic (
    input                    clk_core,
    input                    rst_core_n,
    input                    en_core,
    input                    scan_mode,

    input                    bin_valid,
    input  signed     [33:0] bin_real,
    input  signed     [33:0] bin_imag,
    input                    bin_first,
    input                    bin_last,
    input                    bin_first_record,

    output                   polar_valid,
    output            [11:0] polar_phase,
    output            [29:0] polar_magnitude,
    output                   polar_first,
    output                   polar_last,
    output                   polar_first_record
);

    // Angle steps A[i] at bits 16i + 15 to 16i, 65,536 to a turn
    localparam [16*14-1:0] ANGLES = {16'd1,   16'd3,    16'd5,    16'd10,
                                     16'd20,  16'd41,   16'd81,   16'd163,
                                     16'd326, 16'd651,  16'd1297, 16'd2555,
                                     16'd4836, 16'd8192};

    // Phase rounding 8, less the sum of all steps (18,181), mod 65,536
    localparam [15:0] ANGLE_BASE = 16'd47363;

    // |S| <= 2^32 and the rotations grow it by 1.65 at most, so x stays
    // below 2^33 and 34 bits carry the 36-bit arithmetic exactly. y halves
    // with each rotation, |y| <= x * 2^(1 - i) + i - 1 before step i, so the
    // y register of stage k needs only 35 - 2k bits.
    localparam WIDTH  = 34;
    localparam STAGES = 8;
    localparam TAG    = 3;

    wire [WIDTH*STAGES-1:0]     x_chain;
    wire [WIDTH*(STAGES-1)-1:0] y_chain;
    wire [TAG*STAGES-1:0]       tag_chain;
    wire [55:0]                 turn_chain;
    wire [STAGES:0]             load_chain;
    wire [15:0]                 coarse_angle;
    wire [6:0]                  fine_turns;

    reg  [15:0] coarse_next;
    reg  [15:0] angle;
    integer     i;

    assign load_chain[0] = bin_valid;

    // -----------------------------------------------------------------------
    // Stages
    // -----------------------------------------------------------------------

    // Bins come at least two cycles apart, so a stage uses one rotation
    // datapath twice, step 2k - 1 as it loads and step 2k in the next cycle.
    // Stage 0 makes the half-turn as it loads and stage 7 does step 13 alone.
    // turns holds the half-turn and every direction so far (1 = y >= 0).
    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : g_stage
            localparam integer FIRST  = (k == 0) ? 0 : 2 * k - 1;
            localparam integer SECOND = 2 * k;
            localparam integer TURNS  = 2 * k + 2;
            localparam integer OFFSET = k * (k + 1);

            reg                    loaded;
            reg signed [WIDTH-1:0] x;
            reg        [TAG-1:0]   tag;
            wire                   stage_clk;
            wire                   load = load_chain[k];

            wire signed [WIDTH-1:0] x_before;
            wire signed [WIDTH-1:0] y_before;
            wire signed [WIDTH-1:0] x_step;
            wire signed [WIDTH-1:0] y_step;
            wire                    up = ~y_before[WIDTH-1];
            wire signed [WIDTH-1:0] x_rotated = up ? x_before + y_step : x_before - y_step;
            wire signed [WIDTH-1:0] y_rotated = up ? y_before - x_step : y_before + x_step;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    loaded <= 1'b0;
                end else begin
                    loaded <= en_core & load;
                end
            end

            if (k == 0) begin : g_start
                // Half-turn, then step 0
                reg signed [WIDTH-1:0] y;
                reg        [1:0]       turns;
                reg                    done;
                wire                   flip = bin_real[WIDTH-1];

                always @(posedge clk_core or negedge rst_core_n) begin
                    if (!rst_core_n) begin
                        done <= 1'b0;
                    end else begin
                        done <= en_core & loaded;
                    end
                end

                clock_gate u_gate (
                    .clk         (clk_core),
                    .enable      (load | loaded),
                    .test_enable (scan_mode),
                    .gclk        (stage_clk)
                );

                always @(posedge stage_clk) begin
                    if (load) begin
                        x     <= flip ? -bin_real : bin_real;
                        y     <= flip ? -bin_imag : bin_imag;
                        tag   <= {bin_first_record, bin_last, bin_first};
                        turns <= {flip, 1'b0};
                    end else begin
                        x        <= x_rotated;
                        y        <= y_rotated;
                        turns[0] <= up;
                    end
                end

                assign x_before        = x;
                assign y_before        = y;
                assign x_step          = x;
                assign y_step          = y;
                assign y_chain[WIDTH*k +: WIDTH] = y;
                assign turn_chain[OFFSET +: TURNS] = turns;
                assign load_chain[k+1] = done;
            end else if (k < STAGES - 1) begin : g_middle
                // Steps 2k - 1 and 2k
                localparam integer Y_WIDTH = 35 - 2 * k;

                reg  signed [Y_WIDTH-1:0] y;
                reg         [TURNS-1:0]   turns;
                reg                       done;
                wire signed [WIDTH-1:0]   y_wide   = {{(WIDTH-Y_WIDTH){y[Y_WIDTH-1]}}, y};
                wire                      unused_y = ^y_rotated[WIDTH-1:Y_WIDTH];
                wire signed [WIDTH-1:0]   x_in     = x_chain[WIDTH*(k-1) +: WIDTH];
                wire signed [WIDTH-1:0]   y_in     = y_chain[WIDTH*(k-1) +: WIDTH];

                always @(posedge clk_core or negedge rst_core_n) begin
                    if (!rst_core_n) begin
                        done <= 1'b0;
                    end else begin
                        done <= en_core & loaded;
                    end
                end

                clock_gate u_gate (
                    .clk         (clk_core),
                    .enable      (load | loaded),
                    .test_enable (scan_mode),
                    .gclk        (stage_clk)
                );

                always @(posedge stage_clk) begin
                    x <= x_rotated;
                    y <= y_rotated[Y_WIDTH-1:0];
                    if (load) begin
                        tag   <= tag_chain[TAG*(k-1) +: TAG];
                        turns <= {turn_chain[OFFSET-2*k +: 2*k], up, 1'b0};
                    end else begin
                        turns[0] <= up;
                    end
                end

                assign x_before        = load ? x_in : x;
                assign y_before        = load ? y_in : y_wide;
                assign x_step          = load ? (x_in >>> FIRST) : (x >>> SECOND);
                assign y_step          = load ? (y_in >>> FIRST) : (y_wide >>> SECOND);
                assign y_chain[WIDTH*k +: WIDTH] = y_wide;
                assign turn_chain[OFFSET +: TURNS] = turns;
                assign load_chain[k+1] = done;
            end else begin : g_last
                // Step 13
                wire signed [WIDTH-1:0] x_in = x_chain[WIDTH*(k-1) +: WIDTH];
                wire signed [WIDTH-1:0] y_in = y_chain[WIDTH*(k-1) +: WIDTH];
                reg         [15:0]      coarse;
                reg         [6:0]       fine;

                clock_gate u_gate (
                    .clk         (clk_core),
                    .enable      (load),
                    .test_enable (scan_mode),
                    .gclk        (stage_clk)
                );

                wire unused_y = ^y_rotated;

                always @(posedge stage_clk) begin
                    x      <= x_rotated;
                    tag    <= tag_chain[TAG*(k-1) +: TAG];
                    coarse <= coarse_next;
                    fine   <= {turn_chain[OFFSET-2*k +: 6], up};
                end

                assign x_before        = x_in;
                assign y_before        = y_in;
                assign x_step          = x_in >>> FIRST;
                assign y_step          = y_in >>> FIRST;
                assign coarse_angle    = coarse;
                assign fine_turns      = fine;
                assign load_chain[k+1] = loaded;
            end

            assign x_chain[WIDTH*k +: WIDTH] = x;
            assign tag_chain[TAG*k +: TAG]   = tag;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Phase and magnitude
    // -----------------------------------------------------------------------

    // The angle is summed from the directions in two parts, so that no
    // long sum lies between stage 7 and the unwrap. Stage 7 takes the half-turn
    // and steps 0 to 6 as it loads, and steps 7 to 13 follow here. It holds a
    // bin for two cycles at least, until the next one loads.
    wire [13:0]      last_turns   = turn_chain[55:42];
    wire [WIDTH-1:0] final_x      = x_chain[WIDTH*(STAGES-1) +: WIDTH];
    wire             unused_final = ^{final_x[WIDTH-1], final_x[2:0], angle[3:0]};

    always @(*) begin
        coarse_next = ANGLE_BASE + {last_turns[13], 15'd0};
        for (i = 0; i < 7; i = i + 1) begin
            if (last_turns[12 - i]) begin
                coarse_next = coarse_next + {ANGLES[16*i +: 15], 1'b0};
            end
        end
    end

    always @(*) begin
        angle = coarse_angle;
        for (i = 7; i < 14; i = i + 1) begin
            if (fine_turns[13 - i]) begin
                angle = angle + {ANGLES[16*i +: 15], 1'b0};
            end
        end
    end

    assign polar_valid        = load_chain[STAGES];
    assign polar_phase        = angle[15:4];
    assign polar_magnitude    = final_x[32:3];
    assign polar_first        = tag_chain[TAG*(STAGES-1)];
    assign polar_last         = tag_chain[TAG*(STAGES-1) + 1];
    assign polar_first_record = tag_chain[TAG*(STAGES-1) + 2];

endmodule
