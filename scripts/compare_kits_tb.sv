// =============================================================================
// compare_kits_tb.sv         IHP and sky130 netlists cycle for cycle
// =============================================================================

`timescale 1ns/1ps

module compare_kits_tb;

  // The bench drives the IHP netlist as its dut, and the sky130 netlist
  // takes the same inputs.
  rosebud_das_tb bench ();

  rosebud_das_sky130_quiet quiet ();

  // ===========================================================================
  // Back-pressure
  // ===========================================================================

  // +ready_percent=N holds m_axis_tready high in N% of the cycles, from the
  // bench's own fixed-seed pattern. The output FIFO can then truncate a
  // record, so the bench's checker is forced into its lenient mode, in which
  // it still checks every bin taken and the DROPPED count against its own.
  int    ready_percent = 100;
  string test_name     = "workload";
  string run_name      = "workload, tready high";

  initial begin
    if ($value$plusargs("test=%s", test_name) && test_name != "workload")
      run_name = test_name;
    if ($value$plusargs("ready_percent=%d", ready_percent)) begin
      if (ready_percent < 1 || ready_percent > 99) $fatal(1, "ready_percent %0d is out of 1 to 99", ready_percent);
      bench.ready_percent = ready_percent;
      force bench.lenient = 1'b1;
      run_name = $sformatf("workload, tready %0d%%", ready_percent);
    end
  end

  // ===========================================================================
  // sky130 netlist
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

  rosebud_das_sky130 sky (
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

  // Every output but scan_out is compared, four-state, and once both resets
  // are released a value unknown on both netlists fails too. scan_out is a
  // test output: the chains are stitched at placement on IHP alone, so in
  // functional mode it carries the last flop of each IHP chain, while
  // synthesis ties it to 0 on sky130.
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

  function automatic void compare(string port, int width, logic [31:0] ihp, logic [31:0] sky);
    if (width > 32) $fatal(1, "%s is wider than the comparison's 32 bits", port);
    if (ihp !== sky) begin
      differ = 1'b1;
      mismatches++;
      if (mismatches <= 40)
        $display("KITS cycle %0d: %s is %0d'h%0h on IHP, %0d'h%0h on sky130", bench.cycle, port, width, ihp, width, sky);
      if (mismatches == 40) $display("KITS later differences are counted only");
    end else if ($isunknown(ihp) && bench.rst_core_n === 1'b1 && bench.rst_cfg_n === 1'b1) begin
      blind = 1'b1;
      if (unknown == 0) $display("KITS cycle %0d: %s is %0d'h%0h on both, unknown after reset", bench.cycle, port, width, ihp);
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

  // A run passes only if the netlists agree and are known, and it went
  // through the whole workload: the bench's own checks passed, every record
  // of the case ended with tlast or was dropped whole, the bench took every
  // bin counted here and, with back-pressure, a bin waited. Note that the
  // bench's watchdog ends a run without counting an error. Another test is
  // whole when its bench ends with BENCH PASS, which make looks for.
  final begin
    string counts;
    bit    whole;
    whole  = records > 0 && records + bench.records_skipped == bench.record_count && transfers == bench.received;
    if (test_name != "workload") whole = 1'b1;
    counts = $sformatf("%0d cycles compared, %0d records, %0d bins, %0d cycles stalled, %0d unknown after reset",
                       cycles, records, transfers, stalls, unknown);
    if (mismatches == 0 && unknown == 0 && bench.errors == 0 && whole && (ready_percent == 100 || stalls > 0))
      $display("KITS PASS %s: %s", run_name, counts);
    else begin
      $display("KITS FAIL %s: %0d cycles differ, the first at cycle %0d, %0d bench errors, %s, %s", run_name,
               differing, first_diff, bench.errors, whole ? "whole workload" : "workload incomplete", counts);
      $error("the netlists of the two kits are not shown alike");
    end
  end

endmodule
