// ---------------------------------------------------------------------------
// das_marker.v
// Marker acceptance and marker delay to the stream
// ---------------------------------------------------------------------------

module das_marker (
    input             clk_core,
    input             rst_core_n,
    input             en_core,
    input             scan_mode,
    input      [12:0] cfg_record_bins,

    input             sample_marker,

    input             y_valid,
    input      [7:0]  y_index,
    input             y_past,
    output            y_marker,
    output            y_in_record,

    output reg        ev_marker_accepted,
    output reg        ev_marker_ignored
);

    // Accepted markers travel to the stream as words of 32 samples. The word
    // of samples 32w to 32w + 31 is written after sample 32w + 31 and read
    // 2,102 + L cycles later, with y[32w + 127]. A slot keeps its word for
    // 32 * SLOTS = 2,368 cycles, which covers an engine latency L up to 266.
    localparam       SLOTS     = 74;
    localparam [6:0] SLOT_LAST = SLOTS - 1;

    wire [13:0] record_span = {cfg_record_bins, 1'b0};

    reg  [13:0] holdoff;
    wire        marker_seen;
    wire        marker_accept;

    reg  [4:0]  write_bit;
    reg  [6:0]  write_slot;
    reg  [30:0] collect;
    wire [31:0] write_word;
    wire        write_now;
    wire [32*SLOTS-1:0] slot_words;

    reg  [6:0]  read_slot;
    integer     k;
    reg  [31:0] read_select;
    reg  [31:0] read_word;
    wire        read_clk;
    wire        read_load;
    wire        y_recorded;
    reg  [13:0] record_left;

    // -----------------------------------------------------------------------
    // Acceptance
    // -----------------------------------------------------------------------

    // holdoff counts down the samples until a marker may be accepted again.
    assign marker_seen   = en_core & sample_marker;
    assign marker_accept = marker_seen & (holdoff == 14'd0);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            holdoff <= 14'd0;
        end else if (!en_core) begin
            holdoff <= 14'd0;
        end else if (marker_accept) begin
            holdoff <= record_span - 14'd1;
        end else if (holdoff != 14'd0) begin
            holdoff <= holdoff - 14'd1;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ev_marker_accepted <= 1'b0;
            ev_marker_ignored  <= 1'b0;
        end else begin
            ev_marker_accepted <= marker_accept;
            ev_marker_ignored  <= marker_seen & ~marker_accept;
        end
    end

    // -----------------------------------------------------------------------
    // Marker words
    // -----------------------------------------------------------------------

    // Bit i of word w is the accepted marker of sample 32w + i.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_bit  <= 5'd0;
            write_slot <= 7'd0;
        end else if (!en_core) begin
            write_bit  <= 5'd0;
            write_slot <= 7'd0;
        end else begin
            write_bit <= write_bit + 5'd1;
            if (write_bit == 5'd31) begin
                write_slot <= (write_slot == SLOT_LAST) ? 7'd0 : write_slot + 7'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        collect <= {marker_accept, collect[30:1]};
    end

    assign write_word = {marker_accept, collect};
    assign write_now  = en_core & (write_bit == 5'd31);

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            localparam [6:0] INDEX = s;

            wire        slot_clk;
            reg  [31:0] word;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (write_now & (write_slot == INDEX)),
                .test_enable (scan_mode),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= write_word;
            end

            assign slot_words[32*s+31:32*s] = word;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stream side
    // -----------------------------------------------------------------------

    // y[n] carries the marker of sample n - 128. The word of samples 32w to
    // 32w + 31 is loaded with y[32w + 127], and bit n mod 32 is used.
    assign read_load  = y_valid & (y_index[4:0] == 5'd31) & (y_past | (y_index >= 8'd127));
    assign y_recorded = y_past | y_index[7];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_slot <= 7'd0;
        end else if (!en_core) begin
            read_slot <= 7'd0;
        end else if (read_load) begin
            read_slot <= (read_slot == SLOT_LAST) ? 7'd0 : read_slot + 7'd1;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk_core),
        .enable      (read_load),
        .test_enable (scan_mode),
        .gclk        (read_clk)
    );

    always @(*) begin
        read_select = 32'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            if (read_slot == k[6:0]) begin
                read_select = slot_words[32*k +: 32];
            end
        end
    end

    always @(posedge read_clk) begin
        read_word <= read_select;
    end

    assign y_marker = y_valid & y_recorded & read_word[y_index[4:0]];

    // -----------------------------------------------------------------------
    // Record window
    // -----------------------------------------------------------------------

    // Marks the 2R samples of each record, so that the gauge multipliers
    // only clock inside records.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            record_left <= 14'd0;
        end else if (!en_core) begin
            record_left <= 14'd0;
        end else if (y_marker) begin
            record_left <= record_span - 14'd1;
        end else if (y_valid & (record_left != 14'd0)) begin
            record_left <= record_left - 14'd1;
        end
    end

    assign y_in_record = y_valid & (y_marker | (record_left != 14'd0));

endmodule
