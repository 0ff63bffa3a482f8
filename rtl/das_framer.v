// ---------------------------------------------------------------------------
// das_framer.v
// Sample ring and bit-reversed block transfers
// ---------------------------------------------------------------------------

module das_framer (
    input             clk_core,
    input             rst_core_n,
    input             en_core,
    input             scan_mode,
    input      [31:0] sample_data,

    output reg        lane0_valid,
    output reg [1:0]  lane0_engine,
    output reg        lane0_first,
    output reg        lane0_zero,
    output     [31:0] lane0_data,

    output reg        lane1_valid,
    output reg [1:0]  lane1_engine,
    output reg        lane1_zero,
    output     [31:0] lane1_data,

    input      [18:0] bist_bus,
    output     [1:0]  bist_mismatch
);

    // Phase 0 of block k comes 337 cycles after sample 384k is captured. Its
    // read leaves one cycle later and the word reaches the engine ports three
    // cycles after that, so in_first arrives 341 cycles after the sample. The
    // latest position, 496 at j = 31, is then read at the edge after its write.
    localparam [8:0] PHASE_START = 9'd47;
    localparam [8:0] PHASE_LAST  = 9'd383;

    // Ring address of position 0 of block k, (192k - 64) mod 512
    localparam [8:0] BASE_FIRST  = 9'd448;
    localparam [8:0] BASE_STEP   = 9'd192;

    reg  [9:0] sample_count;

    reg  [8:0] block_phase;
    reg        new_live;
    reg        old_live;
    reg        new_zero;
    reg        old_zero;
    reg  [1:0] new_engine;
    reg  [8:0] new_base;
    reg  [8:0] old_base;

    wire       block_start;
    wire       old_active;
    wire [7:0] new_half;
    wire [7:0] lane1_index;
    wire [7:0] lane1_half;
    wire [8:0] lane1_base;

    wire       lane0_live;
    wire       lane0_skip;
    wire [8:0] lane0_addr;
    wire       lane1_live;
    wire       lane1_skip;
    wire [8:0] lane1_addr;
    wire [1:0] lane1_block_engine;

    reg        ring0_rd_en;
    reg  [8:0] ring0_rd_addr;
    reg        ring1_rd_en;
    reg  [8:0] ring1_rd_addr;

    reg  [1:0] lane0_valid_pipe;
    reg  [3:0] lane0_engine_pipe;
    reg  [1:0] lane0_first_pipe;
    reg  [1:0] lane0_zero_pipe;
    reg  [1:0] lane1_valid_pipe;
    reg  [3:0] lane1_engine_pipe;
    reg  [1:0] lane1_zero_pipe;

    // -----------------------------------------------------------------------
    // Ring write
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sample_count <= 10'd0;
        end else if (!en_core) begin
            sample_count <= 10'd0;
        end else begin
            sample_count <= sample_count + 10'd1;
        end
    end

    // Lanes read every bit of both rings
    mem_2p_512x32 #(
        .CHECK_MASK (32'hFFFF_FFFF)
    ) u_ring0 (
        .clk           (clk_core),
        .wr_en         (en_core & ~sample_count[0]),
        .wr_addr       (sample_count[9:1]),
        .wr_data       (sample_data),
        .rd_en         (ring0_rd_en),
        .rd_addr       (ring0_rd_addr),
        .rd_data       (lane0_data),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch[0]),
        .scan_mode     (scan_mode)
    );

    // Ring 0 observes the write port that both rings share
    mem_2p_512x32 #(
        .CHECK_MASK   (32'hFFFF_FFFF),
        .OBSERVE_PORT (0)
    ) u_ring1 (
        .clk           (clk_core),
        .wr_en         (en_core & sample_count[0]),
        .wr_addr       (sample_count[9:1]),
        .wr_data       (sample_data),
        .rd_en         (ring1_rd_en),
        .rd_addr       (ring1_rd_addr),
        .rd_data       (lane1_data),
        .bist_bus      (bist_bus),
        .bist_mismatch (bist_mismatch[1]),
        .scan_mode     (scan_mode)
    );

    // -----------------------------------------------------------------------
    // Block schedule
    // -----------------------------------------------------------------------

    // A new block starts every 384 cycles. The previous one still runs its
    // last 128 transfer cycles (j = 384 to 511), which read odd positions only.
    assign block_start = (block_phase == PHASE_LAST);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            block_phase <= PHASE_START;
            new_live    <= 1'b0;
            old_live    <= 1'b0;
            new_zero    <= 1'b0;
            old_zero    <= 1'b0;
            new_engine  <= 2'd0;
            new_base    <= BASE_FIRST;
            old_base    <= BASE_FIRST;
        end else if (!en_core) begin
            block_phase <= PHASE_START;
            new_live    <= 1'b0;
            old_live    <= 1'b0;
        end else if (block_start) begin
            block_phase <= 9'd0;
            new_live    <= 1'b1;
            old_live    <= new_live;
            new_zero    <= ~new_live;
            old_zero    <= new_zero;
            new_engine  <= new_live ? new_engine + 2'd1 : 2'd0;
            new_base    <= new_live ? new_base + BASE_STEP : BASE_FIRST;
            old_base    <= new_base;
        end else begin
            block_phase <= block_phase + 9'd1;
            if (block_phase == 9'd127) begin
                old_live <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read lanes
    // -----------------------------------------------------------------------

    // Lane 0 reads ring 0 for the new block while its positions are even
    // (j < 256). Lane 1 reads ring 1 for the old block (j = 384 + phase) or
    // for the new block once its positions turn odd.
    assign old_active = old_live & (block_phase[8:7] == 2'b00);

    // Position bitrev9(j) halved, which is the ring address offset
    assign new_half = {block_phase[0], block_phase[1], block_phase[2], block_phase[3],
                       block_phase[4], block_phase[5], block_phase[6], block_phase[7]};

    assign lane1_index        = old_active ? {1'b1, block_phase[6:0]} : block_phase[7:0];
    assign lane1_half         = {lane1_index[0], lane1_index[1], lane1_index[2], lane1_index[3],
                                 lane1_index[4], lane1_index[5], lane1_index[6], lane1_index[7]};
    assign lane1_base         = old_active ? old_base : new_base;
    assign lane1_block_engine = old_active ? new_engine - 2'd1 : new_engine;

    // Positions below 128 of block 0 are history before sample 0. They are
    // sent as zeros and never read.
    assign lane0_live = new_live & ~block_phase[8];
    assign lane0_skip = new_zero & (block_phase[1:0] == 2'b00);
    assign lane0_addr = new_base + {1'b0, new_half};

    assign lane1_live = old_active | (new_live & block_phase[8]);
    assign lane1_skip = (old_active ? old_zero : new_zero) & (block_phase[1:0] == 2'b00);
    assign lane1_addr = lane1_base + {1'b0, lane1_half};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ring0_rd_en <= 1'b0;
            ring1_rd_en <= 1'b0;
        end else begin
            ring0_rd_en <= en_core & lane0_live & ~lane0_skip;
            ring1_rd_en <= en_core & lane1_live & ~lane1_skip;
        end
    end

    always @(posedge clk_core) begin
        ring0_rd_addr <= lane0_addr;
        ring1_rd_addr <= lane1_addr;
    end

    // -----------------------------------------------------------------------
    // Lane tags
    // -----------------------------------------------------------------------

    // Tags follow each read through the port register, the macro and the
    // capture register.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lane0_valid_pipe <= 2'b00;
            lane0_valid      <= 1'b0;
            lane1_valid_pipe <= 2'b00;
            lane1_valid      <= 1'b0;
        end else if (!en_core) begin
            lane0_valid_pipe <= 2'b00;
            lane0_valid      <= 1'b0;
            lane1_valid_pipe <= 2'b00;
            lane1_valid      <= 1'b0;
        end else begin
            lane0_valid_pipe <= {lane0_valid_pipe[0], lane0_live};
            lane0_valid      <= lane0_valid_pipe[1];
            lane1_valid_pipe <= {lane1_valid_pipe[0], lane1_live};
            lane1_valid      <= lane1_valid_pipe[1];
        end
    end

    always @(posedge clk_core) begin
        lane0_engine_pipe <= {lane0_engine_pipe[1:0], new_engine};
        lane0_first_pipe  <= {lane0_first_pipe[0], block_phase == 9'd0};
        lane0_zero_pipe   <= {lane0_zero_pipe[0], lane0_skip};
        lane0_engine      <= lane0_engine_pipe[3:2];
        lane0_first       <= lane0_first_pipe[1];
        lane0_zero        <= lane0_zero_pipe[1];

        lane1_engine_pipe <= {lane1_engine_pipe[1:0], lane1_block_engine};
        lane1_zero_pipe   <= {lane1_zero_pipe[0], lane1_skip};
        lane1_engine      <= lane1_engine_pipe[3:2];
        lane1_zero        <= lane1_zero_pipe[1];
    end

endmodule
