// ---------------------------------------------------------------------------
// das_reassembly.v
// Compressed stream from the four engines
// ---------------------------------------------------------------------------

module das_reassembly (
    input              clk_core,
    input              rst_core_n,
    input              en_core,
    input              scan_mode,

    input       [3:0]  engine_out_valid,
    input       [127:0] engine_out_data,
    input              replica_read,

    output             y_valid,
    output      [31:0] y_data,
    output reg  [7:0]  y_index,
    output reg         y_past,

    output             rep_rvalid,
    output      [31:0] rep_rdata
);

    reg  [3:0]   result_valid;
    wire [127:0] result_data;
    reg          read_wait;

    // -----------------------------------------------------------------------
    // Result registers and select
    // -----------------------------------------------------------------------

    // An engine drives zero while out_valid is low, and only one engine has
    // results in any cycle, so the select is an OR.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            result_valid <= 4'd0;
        end else begin
            result_valid <= engine_out_valid;
        end
    end

    // Each result register loads while its engine is valid and once more to
    // take the zero that follows. It also loads while processing is off, so
    // no register is left unknown from power-up.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_result
            wire        result_clk;
            reg  [31:0] result_word;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (engine_out_valid[e] | result_valid[e] | ~en_core),
                .test_enable (scan_mode),
                .gclk        (result_clk)
            );

            always @(posedge result_clk) begin
                result_word <= engine_out_data[32*e+31:32*e];
            end

            assign result_data[32*e+31:32*e] = result_word;
        end
    endgenerate

    assign y_data  = result_data[31:0] | result_data[63:32] | result_data[95:64] | result_data[127:96];
    assign y_valid = en_core & (|result_valid);

    // -----------------------------------------------------------------------
    // Stream index
    // -----------------------------------------------------------------------

    // y_index is n mod 256, and y_past is set from n = 256 on.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            y_index <= 8'd0;
            y_past  <= 1'b0;
        end else if (!en_core) begin
            y_index <= 8'd0;
            y_past  <= 1'b0;
        end else if (y_valid) begin
            y_index <= y_index + 8'd1;
            if (y_index == 8'd255) begin
                y_past <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Replica read return
    // -----------------------------------------------------------------------

    // The selected engine answers a read with out_valid, so the return does
    // not depend on the engine's read latency.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_wait <= 1'b0;
        end else if (replica_read) begin
            read_wait <= 1'b1;
        end else if (rep_rvalid) begin
            read_wait <= 1'b0;
        end
    end

    assign rep_rvalid = read_wait & ~en_core & (|result_valid);
    assign rep_rdata  = y_data;

endmodule
