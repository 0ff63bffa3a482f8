// ---------------------------------------------------------------------------
// pc_engine.v
// Pulse-compression engine, fast convolution with a replica
// ---------------------------------------------------------------------------

module pc_engine #(
    parameter FFT_WIDTH = 12
) (
    input         clk_core,
    input         rst_core_n,
    input         enable,
    input         in_valid,
    input         in_first,
    input  [31:0] in_data,
    output        out_valid,
    output [31:0] out_data,
    input  [8:0]  rep_addr,
    input         rep_we,
    input         rep_re,
    input         bist_start,
    output        bist_busy,
    output [3:0]  bist_fail,
    input         scan_en,
    input         scan_mode,
    input  [5:0]  scan_in,
    output [5:0]  scan_out
);

    localparam W = FFT_WIDTH;

    // ------------------------------------------------------------------
    // Pass timing
    // ------------------------------------------------------------------

    // Cycles are counted from the one in which the first sample stands in
    // the port register. FFT_LATENCY runs from the FFT input to position 0
    // at the FFT output, and the replica multiply adds one cycle before its
    // product is written.
    localparam FFT_LATENCY  = 520;
    localparam READ_LATENCY = 2;

    // Product k is written in cycle WRITE_START + k. The inverse reads hold
    // the port from cycle 1024 - READ_LATENCY, so later products go to the
    // register file.
    localparam WRITE_START = FFT_LATENCY + 1;
    localparam FILE_START  = 1024 - READ_LATENCY - WRITE_START;

    localparam [8:0] FILE_FIRST = FILE_START[8:0];

    wire [18:0] bist_bus;
    wire [3:0]  bist_mismatch;

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    reg        enable_reg;
    reg        in_valid_reg;
    reg        in_first_reg;
    reg        rep_we_reg;
    reg        rep_re_reg;
    reg [31:0] in_data_reg;
    reg [8:0]  rep_addr_reg;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            enable_reg   <= 1'b0;
            in_valid_reg <= 1'b0;
            in_first_reg <= 1'b0;
            rep_re_reg   <= 1'b0;
        end else begin
            enable_reg   <= enable;
            in_valid_reg <= in_valid;
            in_first_reg <= in_first;
            rep_re_reg   <= rep_re;
        end
    end

    // The write flag takes a strobe only while the core is out of reset and
    // disabled. It has no asynchronous clear, so a write taken at the edge
    // before a reset still reaches the RAM, whose contents the reset keeps.
    // The reset clears enable_reg, so the flag itself must refuse a strobe
    // that comes with enable at 1.
    always @(posedge clk_core) begin
        rep_we_reg   <= rep_we & ~enable & rst_core_n;
        in_data_reg  <= in_data;
        rep_addr_reg <= rep_addr;
    end

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------

    wire       fft_first;
    wire       fft_live;
    wire       fft_inverse;
    wire       inverse_select;
    wire       product_read;
    wire [8:0] product_read_address;
    wire       file_read;
    wire [8:0] file_index;

    engine_control #(
        .READ_LATENCY (READ_LATENCY),
        .FILE_FIRST   (FILE_FIRST)
    ) u_control (
        .clk                  (clk_core),
        .rst_n                (rst_core_n),
        .enable               (enable_reg),
        .in_valid             (in_valid_reg),
        .in_first             (in_first_reg),
        .fft_first            (fft_first),
        .fft_live             (fft_live),
        .fft_inverse          (fft_inverse),
        .inverse_select       (inverse_select),
        .product_read         (product_read),
        .product_read_address (product_read_address),
        .file_read            (file_read),
        .file_index           (file_index)
    );

    // ------------------------------------------------------------------
    // FFT input
    // ------------------------------------------------------------------

    wire [2*W-1:0] sample;
    wire [2*W-1:0] stored_product;
    wire [2*W-1:0] fft_in;

    assign sample = {in_data_reg[31:32-W], in_data_reg[15:16-W]};
    assign fft_in = inverse_select ? stored_product : sample;

    // Forward sample and inverse product never share the FFT input
    fft_input_single : assert property (
        @(posedge clk_core) disable iff (!rst_core_n) !(in_valid_reg && inverse_select)
    );

    // ------------------------------------------------------------------
    // FFT
    // ------------------------------------------------------------------

    wire [2*W-1:0] spectrum;
    wire [8:0]     out_position;
    wire           out_live;
    wire           out_inverse;
    wire [8:0]     ahead_position;
    wire           ahead_live;
    wire           ahead_inverse;

    fft_pipeline #(
        .WIDTH (W)
    ) u_fft (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .enable         (enable_reg),
        .test_enable    (scan_mode),
        .in_data        (fft_in),
        .in_first       (fft_first),
        .in_live        (fft_live),
        .in_inverse     (fft_inverse),
        .out_data       (spectrum),
        .out_position   (out_position),
        .out_live       (out_live),
        .out_inverse    (out_inverse),
        .ahead_position (ahead_position),
        .ahead_live     (ahead_live),
        .ahead_inverse  (ahead_inverse),
        .bist_bus       (bist_bus),
        .bist_mismatch  (bist_mismatch[1:0])
    );

    // ------------------------------------------------------------------
    // Replica multiply
    // ------------------------------------------------------------------

    wire [31:0]    replica_word;
    wire [2*W-1:0] product;
    wire           spectrum_valid;

    assign spectrum_valid = enable_reg & out_live & ~out_inverse;

    replica_multiply #(
        .WIDTH (W)
    ) u_replica (
        .clk            (clk_core),
        .test_enable    (scan_mode),
        .enable         (enable_reg),
        .rep_addr       (rep_addr_reg),
        .rep_we         (rep_we_reg),
        .rep_re         (rep_re_reg),
        .rep_wdata      (in_data_reg),
        .rep_rdata      (replica_word),
        .read           (ahead_live & ~ahead_inverse),
        .read_position  (ahead_position),
        .spectrum_valid (spectrum_valid),
        .spectrum       (spectrum),
        .product        (product),
        .bist_bus       (bist_bus),
        .bist_mismatch  (bist_mismatch[2])
    );

    // ------------------------------------------------------------------
    // Product buffer
    // ------------------------------------------------------------------

    reg  [8:0] product_position;
    reg        product_write;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            product_position <= 9'd0;
            product_write    <= 1'b0;
        end else begin
            product_position <= out_position;
            product_write    <= spectrum_valid;
        end
    end

    // I and Q are exchanged on the way into the inverse pass
    product_buffer #(
        .WIDTH      (W),
        .FILE_FIRST (FILE_FIRST)
    ) u_product (
        .clk            (clk_core),
        .test_enable    (scan_mode),
        .write          (product_write & enable_reg),
        .write_position (product_position),
        .write_data     ({product[W-1:0], product[2*W-1:W]}),
        .read           (product_read),
        .read_address   (product_read_address),
        .file_read      (file_read),
        .file_index     (file_index),
        .read_data      (stored_product),
        .bist_bus       (bist_bus),
        .bist_mismatch  (bist_mismatch[3])
    );

    // A product write and an inverse read never meet on the single port
    product_port_single : assert property (
        @(posedge clk_core) disable iff (!rst_core_n)
        !(product_write && enable_reg && (product_position < FILE_FIRST) && product_read)
    );

    // ------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------

    reg  [1:0]  replica_pending;
    reg         out_settled;
    reg         out_valid_reg;
    reg  [31:0] out_data_reg;
    wire        result_valid;
    wire        next_valid;
    wire [31:0] result_word;
    wire signed [W-1:0] result_i = spectrum[2*W-1:W];
    wire signed [W-1:0] result_q = spectrum[W-1:0];
    wire signed [15:0]  result_i_wide = result_i;
    wire signed [15:0]  result_q_wide = result_q;
    wire [31:0] next_data;
    wire        out_clk;

    // Kept results are positions 128 to 511 of the inverse pass
    assign result_valid = enable_reg & out_live & out_inverse & (out_position[8:7] != 2'b00);

    // I and Q exchanged back, each part sign-extended to 16 bits
    assign result_word = {result_q_wide, result_i_wide};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            replica_pending <= 2'b00;
            out_settled     <= 1'b0;
            out_valid_reg   <= 1'b0;
        end else begin
            replica_pending <= {replica_pending[0], rep_re_reg & ~enable_reg};
            out_settled     <= 1'b1;
            out_valid_reg   <= next_valid;
        end
    end

    assign next_valid = result_valid | replica_pending[1];
    assign next_data  = result_valid       ? result_word  :
                        replica_pending[1] ? replica_word :
                                             32'd0;

    // Output data clock runs while results or replica words pass, and for
    // one more cycle to return the data to zero. It also runs in reset, so
    // the data register clears where a simulator gives the reset no edge.
    clock_gate u_out_gate (
        .clk         (clk_core),
        .enable      (next_valid | out_valid_reg | ~out_settled),
        .test_enable (scan_mode),
        .gclk        (out_clk)
    );

    always @(posedge out_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_data_reg <= 32'd0;
        end else begin
            out_data_reg <= next_data;
        end
    end

    assign out_valid = out_valid_reg;
    assign out_data  = out_data_reg;

    // ------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------

    // Fail bits: 0 the delay memory of FFT stage 9, 1 that of stage 8, 2 the
    // replica memory, 3 the product memory
    reg bist_start_reg;
    reg bist_busy_reg;
    wire test_busy;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bist_start_reg <= 1'b0;
            bist_busy_reg  <= 1'b0;
        end else begin
            bist_start_reg <= bist_start;
            bist_busy_reg  <= test_busy;
        end
    end

    // The fail bits leave straight from the controller's registers.
    mbist_control #(
        .MEMORIES (4)
    ) u_mbist (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .start     (bist_start_reg),
        .busy      (test_busy),
        .done      (),
        .fail      (bist_fail),
        .bist_bus  (bist_bus),
        .mismatch  (bist_mismatch)
    );

    assign bist_busy = bist_busy_reg;

    // Scan chains are stitched in the layout flow
    assign scan_out = 6'd0;

endmodule
