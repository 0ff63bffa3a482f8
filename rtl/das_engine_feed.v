// ---------------------------------------------------------------------------
// das_engine_feed.v
// Engine input registers for blocks and replica access
// ---------------------------------------------------------------------------

module das_engine_feed (
    input              clk_core,
    input              rst_core_n,
    input              en_core,
    input              scan_mode,

    input              lane0_valid,
    input       [1:0]  lane0_engine,
    input              lane0_first,
    input              lane0_zero,
    input       [31:0] lane0_data,
    input              lane1_valid,
    input       [1:0]  lane1_engine,
    input              lane1_zero,
    input       [31:0] lane1_data,

    input              rep_valid,
    input       [3:0]  rep_engines,
    input       [8:0]  rep_addr,
    input              rep_write,
    input       [31:0] rep_wdata,

    output reg         engine_enable,
    output      [3:0]  engine_in_valid,
    output      [3:0]  engine_in_first,
    output      [127:0] engine_in_data,
    output      [35:0] engine_rep_addr,
    output      [3:0]  engine_rep_we,
    output      [3:0]  engine_rep_re,
    output reg         replica_read
);

    wire [31:0] lane0_word = lane0_zero ? 32'd0 : lane0_data;
    wire [31:0] lane1_word = lane1_zero ? 32'd0 : lane1_data;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            engine_enable <= 1'b0;
            replica_read  <= 1'b0;
        end else begin
            engine_enable <= en_core;
            replica_read  <= ~en_core & rep_valid & ~rep_write & (|rep_engines);
        end
    end

    // -----------------------------------------------------------------------
    // Per-engine registers
    // -----------------------------------------------------------------------

    // Every engine has its own flops, placed near its ports, because the
    // engines sit far apart along the north edge.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            localparam [1:0] INDEX = e;

            wire        lane0_hit = lane0_valid & (lane0_engine == INDEX);
            wire        lane1_hit = lane1_valid & (lane1_engine == INDEX);
            wire        block_hit = en_core & (lane0_hit | lane1_hit);
            wire        rep_hit   = ~en_core & rep_valid & rep_engines[e];
            wire        data_clk;
            wire        addr_clk;
            reg         in_valid;
            reg         in_first;
            reg         rep_we;
            reg         rep_re;
            reg  [31:0] in_data;
            reg  [8:0]  rep_address;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    in_valid <= 1'b0;
                    in_first <= 1'b0;
                    rep_we   <= 1'b0;
                    rep_re   <= 1'b0;
                end else begin
                    in_valid <= block_hit;
                    in_first <= en_core & lane0_hit & lane0_first;
                    rep_we   <= rep_hit & rep_write;
                    rep_re   <= rep_hit & ~rep_write;
                end
            end

            clock_gate u_data_gate (
                .clk         (clk_core),
                .enable      (block_hit | rep_hit),
                .test_enable (scan_mode),
                .gclk        (data_clk)
            );

            always @(posedge data_clk) begin
                if (!en_core) begin
                    in_data <= rep_wdata;
                end else if (lane1_hit) begin
                    in_data <= lane1_word;
                end else begin
                    in_data <= lane0_word;
                end
            end

            clock_gate u_addr_gate (
                .clk         (clk_core),
                .enable      (rep_hit),
                .test_enable (scan_mode),
                .gclk        (addr_clk)
            );

            always @(posedge addr_clk) begin
                rep_address <= rep_addr;
            end

            assign engine_in_valid[e]           = in_valid;
            assign engine_in_first[e]           = in_first;
            assign engine_rep_we[e]             = rep_we;
            assign engine_rep_re[e]             = rep_re;
            assign engine_in_data[32*e+31:32*e] = in_data;
            assign engine_rep_addr[9*e+8:9*e]   = rep_address;
        end
    endgenerate

endmodule
