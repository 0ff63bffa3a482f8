// =============================================================================
// ports_tb.sv                Netlists against an earlier release's RTL
// =============================================================================

`timescale 1ns/1ps

module ports_tb;

  // The bench drives the netlists as its dut, and the release's RTL, renamed
  // by its prefix, takes the same inputs. Release 1.2 is the default.
  rosebud_das_tb bench ();

`ifdef PORTS_RELEASE_1_5
  localparam string RELEASE = "release 1.5";
`elsif PORTS_RELEASE_1_4
  localparam string RELEASE = "release 1.4";
`elsif PORTS_RELEASE_1_3
  localparam string RELEASE = "release 1.3";
`else
  localparam string RELEASE = "release 1.2";
`endif

  // ===========================================================================
  // Back-pressure
  // ===========================================================================

  // +ready_percent=N holds m_axis_tready high in N% of the cycles, from the
  // bench's own fixed-seed pattern, with the bench's checker in its lenient
  // mode since the output FIFO can then truncate a record.
  int    ready_percent = 100;
  string run_name      = "workload, tready high";

  initial begin
    if ($value$plusargs("ready_percent=%d", ready_percent)) begin
      if (ready_percent < 1 || ready_percent > 99) $fatal(1, "ready_percent %0d is out of 1 to 99", ready_percent);
      bench.ready_percent = ready_percent;
      force bench.lenient = 1'b1;
      run_name = $sformatf("workload, tready %0d%%", ready_percent);
    end
  end

  // ===========================================================================
  // Earlier release
  // ===========================================================================

  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [29:0] scan_out;

`ifdef PORTS_RELEASE_1_5
  r15_rosebud_das reference (
`elsif PORTS_RELEASE_1_4
  r14_rosebud_das reference (
`elsif PORTS_RELEASE_1_3
  r13_rosebud_das reference (
`else
  r12_rosebud_das reference (
`endif
    .clk_core        (bench.clk_core),
    .clk_cfg         (bench.clk_cfg),
    .rst_core_n      (bench.rst_core_n),
    .rst_cfg_n       (bench.rst_cfg_n),
    .adc_i           (bench.adc_i),
    .adc_q           (bench.adc_q),
    .adc_pulse_start (bench.adc_pulse_start),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (bench.m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .s_axil_awaddr   (bench.s_axil_awaddr),
    .s_axil_awvalid  (bench.s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (bench.s_axil_wdata),
    .s_axil_wstrb    (bench.s_axil_wstrb),
    .s_axil_wvalid   (bench.s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (bench.s_axil_bready),
    .s_axil_araddr   (bench.s_axil_araddr),
    .s_axil_arvalid  (bench.s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (bench.s_axil_rready),
    .scan_en         (bench.scan_en),
    .scan_mode       (bench.scan_mode),
    .scan_in         (bench.scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // Every bit of m_axis_* and s_axil_* is compared in every cycle, valid or
  // not, four-state. Once both resets are released a value unknown on both
  // designs fails too. scan_out is left out, since the RTL has no chains.
  int     mismatches = 0;
  longint cycles     = 0;
  longint differing  = 0;
  longint first_diff = -1;
  longint transfers  = 0;
  longint records    = 0;
  longint stalls     = 0;
  longint unknown    = 0;
  bit     differ;
  bit     blind;

  function automatic void compare(string port, int width, logic [31:0] netlist, logic [31:0] reference);
    if (width > 32) $fatal(1, "%s is wider than the comparison's 32 bits", port);
    if (netlist !== reference) begin
      differ = 1'b1;
      mismatches++;
      if (mismatches <= 40)
        $display("PORTS cycle %0d: %s is %0d'h%0h on the netlists, %0d'h%0h on %s",
                 bench.cycle, port, width, netlist, width, reference, RELEASE);
      if (mismatches == 40) $display("PORTS later differences are counted only");
    end else if ($isunknown(netlist) && bench.rst_core_n === 1'b1 && bench.rst_cfg_n === 1'b1) begin
      blind = 1'b1;
      if (unknown == 0)
        $display("PORTS cycle %0d: %s is %0d'h%0h on both, unknown after reset", bench.cycle, port, width, netlist);
    end
  endfunction

  // Sampled 1 ns before each rising edge of clk_core, after every input change
  always @(negedge bench.clk_core) begin
    #(bench.period_ns / 2.0 - 1.0);
    cycles++;
    differ = 1'b0;
    blind  = 1'b0;

    compare("m_axis_tdata",   32, bench.m_axis_tdata,   m_axis_tdata);
    compare("m_axis_tvalid",  1,  bench.m_axis_tvalid,  m_axis_tvalid);
    compare("m_axis_tlast",   1,  bench.m_axis_tlast,   m_axis_tlast);
    compare("m_axis_tuser",   1,  bench.m_axis_tuser,   m_axis_tuser);
    compare("s_axil_awready", 1,  bench.s_axil_awready, s_axil_awready);
    compare("s_axil_wready",  1,  bench.s_axil_wready,  s_axil_wready);
    compare("s_axil_bresp",   2,  bench.s_axil_bresp,   s_axil_bresp);
    compare("s_axil_bvalid",  1,  bench.s_axil_bvalid,  s_axil_bvalid);
    compare("s_axil_arready", 1,  bench.s_axil_arready, s_axil_arready);
    compare("s_axil_rdata",   32, bench.s_axil_rdata,   s_axil_rdata);
    compare("s_axil_rresp",   2,  bench.s_axil_rresp,   s_axil_rresp);
    compare("s_axil_rvalid",  1,  bench.s_axil_rvalid,  s_axil_rvalid);

    if (differ) begin
      differing++;
      if (first_diff < 0) first_diff = bench.cycle;
    end
    if (blind) unknown++;
    if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) begin
      transfers++;
      if (bench.m_axis_tlast === 1'b1) records++;
    end
    if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b0) stalls++;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // A run passes only if the designs agree and are known over the whole
  // workload: the bench's own checks passed, every record ended with tlast
  // or was dropped whole, the bench took every bin counted here and, with
  // back-pressure, a bin waited. The bench's watchdog ends a run without
  // counting an error, which the record count catches.
  final begin
    string counts;
    bit    whole;
    whole  = records > 0 && records + bench.records_skipped == bench.record_count && transfers == bench.received;
    counts = $sformatf("%0d cycles compared, %0d records, %0d bins, %0d cycles stalled, %0d unknown after reset",
                       cycles, records, transfers, stalls, unknown);
    if (mismatches == 0 && unknown == 0 && bench.errors == 0 && whole && (ready_percent == 100 || stalls > 0))
      $display("PORTS PASS %s against %s: %s", run_name, RELEASE, counts);
    else begin
      $display("PORTS FAIL %s against %s: %0d cycles differ, the first at cycle %0d, %0d bench errors, %s, %s",
               run_name, RELEASE, differing, first_diff, bench.errors, whole ? "whole workload" : "workload incomplete",
               counts);
      $error("the netlists are not shown equal to %s at the ports", RELEASE);
    end
  end

endmodule
