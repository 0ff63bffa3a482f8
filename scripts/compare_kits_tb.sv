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
  // Port traces
  // ===========================================================================

  // scan_out is left out, because the sky130 netlist has no scan chains.
  wire [75:0] ihp_ports = {bench.m_axis_tdata, bench.m_axis_tvalid, bench.m_axis_tlast, bench.m_axis_tuser,
                           bench.s_axil_awready, bench.s_axil_wready, bench.s_axil_bresp, bench.s_axil_bvalid,
                           bench.s_axil_arready, bench.s_axil_rdata, bench.s_axil_rresp, bench.s_axil_rvalid};
  wire [75:0] sky_ports = {m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                           s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                           s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};

  function automatic string port_name(int position);
    if (position >= 44) return $sformatf("m_axis_tdata[%0d]", position - 44);
    case (position)
      43: return "m_axis_tvalid";
      42: return "m_axis_tlast";
      41: return "m_axis_tuser";
      40: return "s_axil_awready";
      39: return "s_axil_wready";
      38: return "s_axil_bresp[1]";
      37: return "s_axil_bresp[0]";
      36: return "s_axil_bvalid";
      35: return "s_axil_arready";
      2:  return "s_axil_rresp[1]";
      1:  return "s_axil_rresp[0]";
      0:  return "s_axil_rvalid";
      default: return $sformatf("s_axil_rdata[%0d]", position - 3);
    endcase
  endfunction

  // ===========================================================================
  // Comparison
  // ===========================================================================

  int     failures   = 0;
  longint cycles     = 0;
  longint transfers  = 0;
  longint first_diff = -1;

  // Sampled 1 ns before each rising edge of clk_core, after every input change
  always @(negedge bench.clk_core) begin
    #(bench.period_ns / 2.0 - 1.0);
    cycles++;
    if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) transfers++;
    if (ihp_ports !== sky_ports) begin
      failures++;
      if (first_diff < 0) first_diff = bench.cycle;
      if (failures <= 20)
        for (int position = 75; position >= 0; position--)
          if (ihp_ports[position] !== sky_ports[position])
            $display("KITS cycle %0d: %s is %b on IHP, %b on sky130", bench.cycle, port_name(position),
                     ihp_ports[position], sky_ports[position]);
    end
  end

  final begin
    if (failures == 0 && transfers > 0)
      $display("KITS PASS %0d cycles alike, %0d bins", cycles, transfers);
    else
      $error("KITS FAIL %0d of %0d cycles differ, the first at cycle %0d, %0d bins", failures, cycles, first_diff,
             transfers);
  end

endmodule
