// ---------------------------------------------------------------------------
// mem_2p_512x32.v
// Two-port 512x32 memory, IHP SG13G2 macro
// ---------------------------------------------------------------------------

module mem_2p_512x32 #(
    parameter [31:0] CHECK_MASK   = {32{1'b1}},
    parameter        OBSERVE_PORT = 1,
    parameter        OBSERVE_BIST = 0
) (
    input         clk,
    input         wr_en,
    input  [8:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input  [8:0]  rd_addr,
    output [31:0] rd_data,
    input  [18:0] bist_bus,
    output        bist_mismatch,
    input         scan_mode
);

    wire [31:0] macro_dout;
    reg  [31:0] capture;

    // BIST bus
    wire        bist_hold  = bist_bus[0];
    wire        bist_en    = bist_bus[1];
    wire        bist_write = bist_bus[2];
    wire        bist_read  = bist_bus[3];
    wire [8:0]  bist_addr  = bist_bus[12:4];
    wire [31:0] bist_data  = {16{bist_bus[14], bist_bus[13]}};

    // Port A writes, port B reads
    wire write_men  = wr_en & ~bist_hold;
    wire read_men   = rd_en & ~bist_hold;
    wire bist_wmen  = bist_write;
    wire bist_rmen  = bist_read;
    wire access     = write_men | read_men | bist_wmen | bist_rmen;

    // Enables held off in scan_mode, so that the macro neither reads nor
    // writes during shift and capture
    wire run        = ~scan_mode;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_men & run),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_wmen & run),
        .A_BIST_WEN  (bist_wmen & run),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_men & run),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_rmen & run),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_rmen & run),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Capture register
    always @(posedge clk) begin
        capture <= macro_dout;
    end

    assign rd_data = capture;

    // Input observation
    // Nets that only the macro reads are seen in scan through the observe
    // flops. A port that a unit gives several memories alike, and the BIST
    // bus, are observed at one memory of the unit, chosen by OBSERVE_PORT
    // and OBSERVE_BIST.
    localparam OWN_BITS  = 13;
    localparam PORT_BITS = 41;
    localparam BIST_BITS = 13;
    localparam OBSERVED  = OWN_BITS + (OBSERVE_PORT ? PORT_BITS : 0) + (OBSERVE_BIST ? BIST_BITS : 0);

    wire [OWN_BITS-1:0]  own_nets  = {write_men, read_men, wr_en, rd_en, rd_addr};
    wire [PORT_BITS-1:0] port_nets = {wr_addr, wr_data};
    wire [BIST_BITS-1:0] bist_nets = {bist_write, bist_read, bist_addr, bist_bus[14:13]};
    wire [OBSERVED-1:0]  observed;

    generate
        if (OBSERVE_PORT && OBSERVE_BIST) begin : g_port_bist
            assign observed = {bist_nets, port_nets, own_nets};
        end else if (OBSERVE_PORT) begin : g_port
            assign observed = {port_nets, own_nets};
        end else if (OBSERVE_BIST) begin : g_bist
            assign observed = {bist_nets, own_nets};
        end else begin : g_own
            assign observed = own_nets;
        end
    endgenerate

    sram_observe #(
        .WIDTH (OBSERVED),
        .FLOPS ((OBSERVED > 1) ? 2 : 1)
    ) u_observe (
        .clk       (clk),
        .scan_mode (scan_mode),
        .observed  (observed)
    );

    // BIST compare
    mbist_compare #(
        .WIDTH (32),
        .MASK  (CHECK_MASK)
    ) u_compare (
        .clk         (clk),
        .data        (capture),
        .check       (bist_bus[15]),
        .expect_even (bist_bus[17]),
        .expect_odd  (bist_bus[18]),
        .mismatch    (bist_mismatch)
    );

    // The kit bars any access at the edge before, at and after a change of
    // BIST_EN. Sampled values are the ones that the macro takes at each edge.
    bist_enable_rule : assert property (
        @(posedge clk) ($past(bist_en) != $past(bist_en, 2)) |-> !(access || $past(access) || $past(access, 2))
    );

endmodule
