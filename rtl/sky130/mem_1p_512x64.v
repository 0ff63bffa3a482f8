// ---------------------------------------------------------------------------
// mem_1p_512x64.v
// Single-port 512x64 memory, two sky130 OpenRAM macros
// ---------------------------------------------------------------------------

module mem_1p_512x64 #(
    parameter [63:0] CHECK_MASK   = {64{1'b1}},
    parameter        OBSERVE_PORT = 1,
    parameter        OBSERVE_BIST = 0
) (
    input         clk,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [63:0] wr_data,
    output [63:0] rd_data,
    input  [18:0] bist_bus,
    output        bist_mismatch,
    input         scan_mode
);

    wire [31:0] low_dout;
    wire [31:0] high_dout;
    reg  [63:0] capture;

    // BIST bus
    wire        bist_hold  = bist_bus[0];
    wire        bist_en    = bist_bus[1];
    wire        bist_write = bist_bus[2];
    wire        bist_read  = bist_bus[3];
    wire [8:0]  bist_addr  = bist_bus[12:4];
    wire [63:0] bist_data  = {32{bist_bus[14], bist_bus[13]}};

    // BIST accesses take the read-write port while en is 1
    wire        memory_men = en & ~bist_hold;
    wire        bist_men   = bist_write | bist_read;
    wire        port_en    = bist_en ? bist_men : memory_men;
    wire        port_we    = bist_en ? bist_write : we;
    wire [8:0]  port_addr  = bist_en ? bist_addr : addr;
    wire [63:0] port_data  = bist_en ? bist_data : wr_data;

    // Enables held off in scan_mode, so that the macro neither reads nor
    // writes during shift and capture
    wire        run        = ~scan_mode;

    // Bits 31:0
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
        .clk0   (clk),
        .csb0   (~(port_en & run)),
        .web0   (~port_we),
        .wmask0 (4'hf),
        .addr0  (port_addr),
        .din0   (port_data[31:0]),
        .dout0  (low_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Bits 63:32
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
        .clk0   (clk),
        .csb0   (~(port_en & run)),
        .web0   (~port_we),
        .wmask0 (4'hf),
        .addr0  (port_addr),
        .din0   (port_data[63:32]),
        .dout0  (high_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Capture register
    // The macros drive their data after the falling edge, so this register gives the same read latency as on IHP.
    always @(posedge clk) begin
        capture <= {high_dout, low_dout};
    end

    assign rd_data = capture;

    // Input observation
    // Nets that only the macro reads are seen in scan through the observe
    // flops. A port that a unit gives several memories alike, and the BIST
    // bus, are observed at one memory of the unit, chosen by OBSERVE_PORT
    // and OBSERVE_BIST.
    localparam OWN_BITS  = 1;
    localparam PORT_BITS = 74;
    localparam BIST_BITS = 14;
    localparam OBSERVED  = OWN_BITS + (OBSERVE_PORT ? PORT_BITS : 0) + (OBSERVE_BIST ? BIST_BITS : 0);

    wire [OWN_BITS-1:0]  own_nets  = {memory_men};
    wire [PORT_BITS-1:0] port_nets = {we, addr, wr_data};
    wire [BIST_BITS-1:0] bist_nets = {bist_men, bist_write, bist_read, bist_addr, bist_bus[14:13]};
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
        .WIDTH (64),
        .MASK  (CHECK_MASK)
    ) u_compare (
        .clk         (clk),
        .data        (capture),
        .check       (bist_bus[15]),
        .expect_even (bist_bus[17]),
        .expect_odd  (bist_bus[18]),
        .mismatch    (bist_mismatch)
    );

endmodule
