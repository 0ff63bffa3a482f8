# ---------------------------------------------------------------------------
# rosebud_das.sdc
# Top-level constraints, modes func, shift and capture
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Mode
# The flow reads this file with no mode set: func timing with scan_en and
# scan_mode left free, so that the chains' shift paths are repaired for hold
# as well and the test nets for slew.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ---------------------------------------------------------------------------
# Clocks clk_core and clk_cfg
# ---------------------------------------------------------------------------

# clk_cfg is divided from clk_core outside the block and enters on a port of
# its own. It is a clock of its own, not a generated one, because no pin of
# this design lies between the two clocks to count its latency from. Both
# waveforms start at 0, so every second clk_core edge meets a clk_cfg edge
# at the ports, and paths between the two are timed as the synchronous
# paths they are, with no exception.
# Speed grade: clk_core runs at 8.0 ns and clk_cfg at 16.0 ns in the 125 MHz
# grade, and at 7.5 and 15.0 ns in the 133 MHz grade, on one layout
# (specification, speed grades). The 133 MHz grade's configurations and the
# layout flow set GRADE_PERIOD, a Tcl or environment variable, to 7.5;
# without it the periods are the 125 MHz grade's. Any other value stops the
# reading.
if {[info exists ::GRADE_PERIOD]} {
    set grade_period $::GRADE_PERIOD
} elseif {[info exists ::env(GRADE_PERIOD)]} {
    set grade_period $::env(GRADE_PERIOD)
} else {
    set grade_period 8.0
}
if {$grade_period != 8.0 && $grade_period != 7.5} {
    error "rosebud_das.sdc: GRADE_PERIOD $grade_period is neither grade's period (8.0 or 7.5 ns)"
}

# Shift and capture run both clocks at the tester's 25 MHz
set core_period [expr {$mode in {shift capture} ? 40.0 : double($grade_period)}]
set cfg_period  [expr {$mode in {shift capture} ? 40.0 : 2.0 * $grade_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# scan_en selects the chains and scan_mode opens the clock gates and holds
# the reset synchronizers released; both are static in each mode of the
# tester. The flow leaves both free, so that repair sees their nets: held
# constant, scan_mode's tree to the clock gates kept slews of 1.16 ns.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Flow only: scan_mode is static in every mode of the tester, so its
    # paths are not timed; repair still sees its net's slew and load.
    set_false_path -from [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Ports on clk_core
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

# ADC samples
set_input_delay  {*}$core_outside -max 3.2 [get_ports {adc_i[*] adc_q[*] adc_pulse_start}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {adc_i[*] adc_q[*] adc_pulse_start}]

# AXI4-Stream output
set_input_delay  {*}$core_outside -max 4.0 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 4.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# ---------------------------------------------------------------------------
# Ports on clk_cfg
# ---------------------------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite slave
set_input_delay  {*}$cfg_outside -max 7.2 [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                                      s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                                      s_axil_rready}]
set_input_delay  {*}$cfg_outside -min 0.0 [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                                      s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                                      s_axil_rready}]
set_output_delay {*}$cfg_outside -max 7.2 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                                      s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                                      s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 28 run on clk_core and chain 29 on clk_cfg. The tester takes
# a quarter of its 40 ns period on either side, in shift and capture. In
# func mode the chain pins carry no data and take 1.0 ns, which leaves the
# band room to carry an engine's chain pins, at 3.5 ns from their
# registers, to the south edge.
set scan_budget [expr {$mode in {shift capture} ? 10.0 : 1.0}]
set core_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                              scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
                              scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26]
                              scan_in[27] scan_in[28]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
                              scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25]
                              scan_out[26] scan_out[27] scan_out[28]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out
set_input_delay  {*}$cfg_outside  -max $scan_budget [get_ports {scan_in[29]}]
set_input_delay  {*}$cfg_outside  -min 0.0          [get_ports {scan_in[29]}]
set_output_delay {*}$cfg_outside  -max $scan_budget [get_ports {scan_out[29]}]
set_output_delay {*}$cfg_outside  -min 0.0          [get_ports {scan_out[29]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset port is asserted asynchronously and reaches only the clears of
# its domain's synchronizer, the first flop of its release synchronizer and
# the other domain's two-stage view of it. Its path is bounded to half the
# grade's core period (4.0 ns at 125 MHz, 3.75 ns at 133 MHz), so that the
# tree behind it stays short, and has no hold check, since no clock
# launches it.
set_max_delay [expr {$grade_period / 2.0}] -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
