// =============================================================================
// four_state_tb.sv           Unknown outputs of rosebud_das after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  rosebud_das_tb bench ();

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  wire [11:0] control = {bench.m_axis_tvalid, bench.m_axis_tlast, bench.m_axis_tuser,
                         bench.s_axil_awready, bench.s_axil_wready, bench.s_axil_bresp,
                         bench.s_axil_bvalid, bench.s_axil_arready, bench.s_axil_rresp,
                         bench.s_axil_rvalid};

  string names [12] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready",
                        "s_axil_wready", "s_axil_bresp[1]", "s_axil_bresp[0]", "s_axil_bvalid",
                        "s_axil_arready", "s_axil_rresp[1]", "s_axil_rresp[0]", "s_axil_rvalid"};

  // ===========================================================================
  // Arming
  // ===========================================================================

  // Checks start once both resets have been low for three clk_cfg edges,
  // when both domains and their crossing resets are in reset.
  int  edges_in_reset = 0;
  bit  armed          = 1'b0;

  always @(posedge bench.clk_cfg) begin
    if (!bench.rst_core_n && !bench.rst_cfg_n) edges_in_reset++;
    if (edges_in_reset >= 3) armed = 1'b1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int     failures   = 0;
  longint cycles     = 0;
  longint bins_seen  = 0;
  longint reads_seen = 0;

  function automatic void report(string text);
    failures++;
    if (failures <= 20) $display("FOUR_STATE cycle %0d: %s", bench.cycle, text);
  endfunction

  // Sampled 1 ns before each rising edge of clk_core, after every input change
  always @(negedge bench.clk_core) begin
    #(bench.period_ns / 2.0 - 1.0);
    if (armed) begin
      cycles++;
      for (int bit_index = 0; bit_index < 12; bit_index++)
        if ($isunknown(control[11 - bit_index])) report($sformatf("%s is unknown", names[bit_index]));
      // Every bin, the first records after reset and after enable included
      if (bench.m_axis_tvalid === 1'b1) begin
        bins_seen++;
        if ($isunknown(bench.m_axis_tdata))
          report($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", bench.m_axis_tdata));
      end
      if (bench.s_axil_rvalid === 1'b1) begin
        reads_seen++;
        if ($isunknown(bench.s_axil_rdata))
          report($sformatf("s_axil_rdata is %h while s_axil_rvalid is 1", bench.s_axil_rdata));
      end
    end
  end

  final begin
    if (failures == 0 && bins_seen > 0)
      $display("FOUR_STATE PASS %0d cycles, %0d bins and %0d reads known", cycles, bins_seen, reads_seen);
    else
      $error("FOUR_STATE FAIL %0d unknown values in %0d cycles, %0d bins", failures, cycles, bins_seen);
  end

endmodule
