// ---------------------------------------------------------------------------
// das_marker.v
// Marker acceptance and queue of markers in flight
// ---------------------------------------------------------------------------

module das_marker (
    input             clk_core,
    input             rst_core_n,
    input             en_core,
    input             scan_mode,
    input      [12:0] cfg_record_bins,

    input             sample_marker,

    input             y_valid,
    output            y_marker,
    output            y_in_record,

    output reg        ev_marker_accepted,
    output reg        ev_marker_ignored
);

    // An entry leaves the window when it is 2,303 samples old. The record
    // start is found LEAD samples ahead of the stream and delayed to it, so
    // that the queue is read early enough for an engine latency L up to 178.
    localparam [11:0] WINDOW       = 12'd2303;
    localparam [11:0] PEAK_OFFSET  = 12'd128;
    localparam        LEAD         = 8;
    localparam [11:0] STREAM_FIRST = LEAD - PEAK_OFFSET + WINDOW;

    wire [13:0] record_span = {cfg_record_bins, 1'b0};

    reg  [11:0] sample_count;
    reg  [13:0] holdoff;
    wire        marker_seen;
    wire        marker_accept;

    reg  [5:0]  write_pointer;
    reg  [5:0]  window_pointer;
    reg  [5:0]  record_pointer;
    wire        window_full;
    wire [11:0] window_head;
    wire [11:0] record_head;
    wire [12*32-1:0] entry_samples;
    wire        window_pop;

    reg  [11:0] stream_count;
    wire        record_due;
    reg  [LEAD-1:0] due_pipe;
    reg  [13:0] record_left;

    // -----------------------------------------------------------------------
    // Acceptance
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sample_count <= 12'd0;
        end else if (!en_core) begin
            sample_count <= 12'd0;
        end else begin
            sample_count <= sample_count + 12'd1;
        end
    end

    // holdoff counts the samples until the 2R rule lets a marker in again
    // The window is full when the pointers differ in the wrap bit alone
    assign window_full   = (write_pointer[5] != window_pointer[5]) & (write_pointer[4:0] == window_pointer[4:0]);
    assign marker_seen   = en_core & sample_marker;
    assign marker_accept = marker_seen & (holdoff == 14'd0) & ~window_full;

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
    // Queue
    // -----------------------------------------------------------------------

    // An entry holds the number of the sample at which its marker leaves
    // the window, m + 2,303 mod 4096, so that the window check needs no sum.
    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : g_entry
            localparam [4:0] INDEX = s;

            wire        entry_clk;
            reg  [11:0] sample;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (marker_accept & (write_pointer[4:0] == INDEX)),
                .test_enable (scan_mode),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                sample <= sample_count + WINDOW;
            end

            assign entry_samples[12*s+11:12*s] = sample;
        end
    endgenerate

    assign window_head = entry_samples[12*window_pointer[4:0] +: 12];
    assign record_head = entry_samples[12*record_pointer[4:0] +: 12];

    // The window holds the markers of samples n - 2,303 to n - 1 when
    // sample n is decided.
    assign window_pop = (window_pointer != write_pointer) & (window_head == sample_count);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer  <= 6'd0;
            window_pointer <= 6'd0;
            record_pointer <= 6'd0;
        end else if (!en_core) begin
            write_pointer  <= 6'd0;
            window_pointer <= 6'd0;
            record_pointer <= 6'd0;
        end else begin
            if (marker_accept) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (window_pop) begin
                window_pointer <= window_pointer + 6'd1;
            end
            if (record_due) begin
                record_pointer <= record_pointer + 6'd1;
            end
        end
    end

    // A marker leaves the window no earlier than its record starts
    record_before_window : assert property (
        @(posedge clk_core) disable iff (!en_core)
        !(window_pop && (record_pointer == window_pointer) && !record_due)
    );

    // -----------------------------------------------------------------------
    // Record start
    // -----------------------------------------------------------------------

    // stream_count is the sample number of y LEAD cycles ahead, less 128,
    // plus 2,303. The compressed stream has no gap once it runs, so the
    // record of the head marker starts exactly LEAD cycles after the match.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stream_count <= STREAM_FIRST;
        end else if (!en_core) begin
            stream_count <= STREAM_FIRST;
        end else if (y_valid) begin
            stream_count <= stream_count + 12'd1;
        end
    end

    assign record_due = y_valid & (record_pointer != write_pointer) & (record_head == stream_count);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            due_pipe <= {LEAD{1'b0}};
        end else if (!en_core) begin
            due_pipe <= {LEAD{1'b0}};
        end else begin
            due_pipe <= {due_pipe[LEAD-2:0], record_due};
        end
    end

    assign y_marker = y_valid & due_pipe[LEAD-1];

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
