// ---------------------------------------------------------------------------
// test_logic.v
// Hand-made netlist of release 1.6's test logic
// ---------------------------------------------------------------------------

module test_logic (clk_core, rst_core_n, scan_en, scan_mode, scan_in, scan_out, adc_i, data_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [1:0] adc_i;
  output data_out;

  wire zero, observe_clk, pass, held0, held1, port0, port1, observed, observe, inverted, dead, data_d, data_q;

  // One tie cell for every constant pin
  sg13g2_tielo tie_low (.L_LO(zero));

  // Observe flop clocked only in scan mode
  sg13g2_slgcp_1 observe_gate (.CLK(clk_core), .GATE(zero), .SCE(scan_mode), .GCLK(observe_clk));

  // Port registers behind the scan_mode hold
  sg13g2_inv_1 hold_pass (.A(scan_mode), .Y(pass));
  sg13g2_and2_1 hold0 (.A(adc_i[0]), .B(pass), .X(held0));
  sg13g2_and2_1 hold1 (.A(adc_i[1]), .B(pass), .X(held1));
  sg13g2_sdfrbpq_1 port0_reg (.CLK(clk_core), .D(held0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(port0));
  sg13g2_sdfrbpq_1 port1_reg (.CLK(clk_core), .D(held1), .RESET_B(rst_core_n), .SCD(port0), .SCE(scan_en), .Q(port1));

  sg13g2_xor2_1 observe_xor (.A(port0), .B(port1), .X(observed));
  sg13g2_sdfrbpq_1 observe_reg (.CLK(observe_clk), .D(observed), .RESET_B(rst_core_n), .SCD(port1), .SCE(scan_en),
                                .Q(observe));

  // Further loads of the tie cell
  sg13g2_nor2_1 tied_nor (.A(zero), .B(port1), .Y(inverted));
  sg13g2_and2_1 tied_and (.A(zero), .B(observe), .X(dead));
  sg13g2_xor2_1 tied_xor (.A(zero), .B(inverted), .X(data_d));
  sg13g2_sdfrbpq_1 data_reg (.CLK(clk_core), .D(data_d), .RESET_B(rst_core_n), .SCD(observe), .SCE(scan_en), .Q(data_q));

  sg13g2_buf_1 scan_buffer (.A(data_q), .X(scan_out[0]));
  sg13g2_buf_1 data_buffer (.A(data_q), .X(data_out));
endmodule
