// ---------------------------------------------------------------------------
// mem_2p_256x32.v
// Two-port 256x32 memory, sky130 OpenRAM macro
// ---------------------------------------------------------------------------

module mem_2p_256x32 #(
    parameter [31:0] CHECK_MASK   = {32{1'b1}},
    parameter        OBSERVE_PORT = 1,
    parameter        OBSERVE_BIST = 0
) (
    input         clk,
    input         wr_en,
    input  [7:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input  [7:0]  rd_addr,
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

    // BIST accesses take both ports while en is 1, and reach this 256-word
    // macro only at addresses below 256
    wire        bist_low   = ~bist_addr[8];
    wire        write_men  = wr_en & ~bist_hold;
    wire        read_men   = rd_en & ~bist_hold;
    wire        bist_wmen  = bist_write & bist_low;
    wire        bist_rmen  = bist_read & bist_low;
    wire        write_en   = bist_en ? bist_wmen : write_men;
    wire        read_en    = bist_en ? bist_rmen : read_men;
    wire [7:0]  write_addr = bist_en ? bist_addr[7:0] : wr_addr;
    wire [7:0]  read_addr  = bist_en ? bist_addr[7:0] : rd_addr;
    wire [31:0] write_data = bist_en ? bist_data : wr_data;

    // Enables held off in scan_mode, so that the macro neither reads nor
    // writes during shift and capture
    wire        run        = ~scan_mode;

    // Port 0 writes, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~(write_en & run)),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~(read_en & run)),
        .addr1  (read_addr),
        .dout1  (macro_dout)
    );

    // Capture register
    // The macro drives its data after the falling edge, so this register gives the same read latency as on IHP.
    always @(posedge clk) begin
        capture <= macro_dout;
    end

    assign rd_data = capture;

    // Input observation
    // Nets that only the macro reads are seen in scan through the observe
    // flops. A port that a unit gives several memories alike, and the BIST
    // bus, are observed at one memory of the unit, chosen by OBSERVE_PORT
    // and OBSERVE_BIST.
    localparam OWN_BITS  = 12;
    localparam PORT_BITS = 40;
    localparam BIST_BITS = 13;
    localparam OBSERVED  = OWN_BITS + (OBSERVE_PORT ? PORT_BITS : 0) + (OBSERVE_BIST ? BIST_BITS : 0);

    wire [OWN_BITS-1:0]  own_nets  = {write_men, read_men, wr_en, rd_en, rd_addr};
    wire [PORT_BITS-1:0] port_nets = {wr_addr, wr_data};
    wire [BIST_BITS-1:0] bist_nets = {bist_wmen, bist_rmen, bist_addr, bist_bus[14:13]};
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
        .check       (bist_bus[15] & ~bist_bus[16]),
        .expect_even (bist_bus[17]),
        .expect_odd  (bist_bus[18]),
        .mismatch    (bist_mismatch)
    );

endmodule
