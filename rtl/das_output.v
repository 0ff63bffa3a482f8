// ---------------------------------------------------------------------------
// das_output.v
// Held-back bin, output FIFO and AXI4-Stream master
// ---------------------------------------------------------------------------

module das_output (
    input             clk_core,
    input             rst_core_n,
    input             en_core,
    input             scan_mode,

    input             result_valid,
    input      [31:0] result_data,
    input             result_first,
    input             result_last,

    output reg [31:0] m_axis_tdata,
    output reg        m_axis_tvalid,
    input             m_axis_tready,
    output reg        m_axis_tlast,
    output reg        m_axis_tuser,

    output reg        ev_bin_dropped,
    output reg        ev_truncated
);

    // Seven entries and the output register make the FIFO of eight bins.
    localparam [2:0] ENTRY_LAST = 3'd6;
    localparam [2:0] ENTRIES    = 3'd7;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] OPEN = 2'd1;
    localparam [1:0] DROP = 2'd2;

    reg  [1:0]  record_state;

    reg         held_valid;
    reg         held_last;
    reg         held_user;
    reg  [31:0] held_data;
    wire        held_clk;

    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [2:0]  stored;
    wire [34*8-1:0] entry_words;

    wire        full;
    wire        arrive_first;
    wire        arrive_next;
    wire        accept_first;
    wire        accept_next;
    wire        truncate;
    wire        drop;
    wire        load_held;
    wire        push;
    wire        push_last;
    wire        pop;
    wire        arrive;
    wire        load_output;
    wire        tready;

    // -----------------------------------------------------------------------
    // Held-back bin
    // -----------------------------------------------------------------------

    // Full counts the output register, and a take by m_axis_tready in the
    // same cycle is not counted, which keeps tready off the drop decision.
    assign full = (stored == ENTRIES) & m_axis_tvalid;

    // Bins in flight when processing stops are discarded, not counted.
    assign arrive       = en_core & result_valid;
    assign arrive_first = arrive & result_first;
    assign arrive_next  = arrive & ~result_first;

    // Bin 0 opens a record if the held bin can leave or there is none.
    // A later bin moves the held bin on, or truncates the record when the
    // FIFO is full.
    assign accept_first = arrive_first & (~held_valid | ~full);
    assign accept_next  = arrive_next & (record_state == OPEN) & ~full;
    assign truncate     = arrive_next & (record_state == OPEN) & full;
    assign drop         = arrive & ~accept_first & ~accept_next;
    assign load_held    = accept_first | accept_next;

    assign push      = held_valid & ~full & (held_last | load_held);
    assign push_last = held_last | arrive_first;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            record_state <= IDLE;
            held_valid   <= 1'b0;
            held_last    <= 1'b0;
        end else if (!en_core) begin
            record_state <= IDLE;
            held_valid   <= held_valid & ~push;
            held_last    <= held_last | held_valid;
        end else if (load_held) begin
            record_state <= result_last ? IDLE : OPEN;
            held_valid   <= 1'b1;
            held_last    <= result_last;
        end else begin
            if (arrive_first | truncate) begin
                record_state <= result_last ? IDLE : DROP;
            end else if (arrive_next & result_last) begin
                record_state <= IDLE;
            end
            held_valid <= held_valid & ~push;
            held_last  <= held_last | truncate;
        end
    end

    clock_gate u_held_gate (
        .clk         (clk_core),
        .enable      (load_held),
        .test_enable (scan_mode),
        .gclk        (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= result_data;
        held_user <= result_first;
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ev_bin_dropped <= 1'b0;
            ev_truncated   <= 1'b0;
        end else begin
            ev_bin_dropped <= drop;
            ev_truncated   <= truncate;
        end
    end

    // -----------------------------------------------------------------------
    // FIFO entries
    // -----------------------------------------------------------------------

    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : g_entry
            localparam [2:0] INDEX = e;

            wire        entry_clk;
            reg  [33:0] word;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (push & (write_pointer == INDEX)),
                .test_enable (scan_mode),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {push_last, held_user, held_data};
            end

            assign entry_words[34*e+33:34*e] = word;
        end
    endgenerate

    // Pads the read select to eight entries
    assign entry_words[34*7 +: 34] = 34'd0;

    // tready is held at 0 in scan_mode, for the pattern generator
    assign tready      = m_axis_tready & ~scan_mode;
    assign pop         = m_axis_tvalid & tready;
    assign load_output = (stored != 3'd0) & (~m_axis_tvalid | tready);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            stored        <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == ENTRY_LAST) ? 3'd0 : write_pointer + 3'd1;
            end
            if (load_output) begin
                read_pointer <= (read_pointer == ENTRY_LAST) ? 3'd0 : read_pointer + 3'd1;
            end
            stored <= stored + {2'd0, push} - {2'd0, load_output};
        end
    end

    // -----------------------------------------------------------------------
    // Stream registers
    // -----------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= (stored != 3'd0) | (m_axis_tvalid & ~pop);
        end
    end

    // A plain enable rather than a clock gate, because m_axis_tready comes
    // late in the cycle.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            m_axis_tdata <= 32'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (load_output) begin
            m_axis_tdata <= entry_words[34*read_pointer +: 32];
            m_axis_tuser <= entry_words[34*read_pointer + 32];
            m_axis_tlast <= entry_words[34*read_pointer + 33];
        end
    end

endmodule
