# ---------------------------------------------------------------------------
# pc_engine.sdc
# Engine constraints, modes func, shift and capture
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Mode
# The flow reads this file with no mode set: func timing with scan_en left
# free, so that the chains' shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ---------------------------------------------------------------------------
# Clock clk_core
# ---------------------------------------------------------------------------

# Speed grade: clk_core runs at 8.0 ns in the 125 MHz grade and at 7.5 ns in
# the 133 MHz grade, on one layout (specification, speed grades). The 133
# MHz grade's configurations and the layout flow set GRADE_PERIOD, a Tcl or
# environment variable, to 7.5; without it the period is the 125 MHz
# grade's. Any other value stops the reading.
if {[info exists ::GRADE_PERIOD]} {
    set grade_period $::GRADE_PERIOD
} elseif {[info exists ::env(GRADE_PERIOD)]} {
    set grade_period $::env(GRADE_PERIOD)
} else {
    set grade_period 8.0
}
if {$grade_period != 8.0 && $grade_period != 7.5} {
    error "pc_engine.sdc: GRADE_PERIOD $grade_period is neither grade's period (8.0 or 7.5 ns)"
}

# The tester shifts and captures at 25 MHz
set period [expr {$mode in {shift capture} ? 40.0 : double($grade_period)}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# scan_en selects the chains and scan_mode opens the clock gates; both are
# static in each mode of the tester.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

# The outputs drive the top's wires to the band: from a north engine about
# 1.6 mm of TopMetal1 and Metal5 with no room for a repeater, which
# extracted to 0.32 pF at the top. The engine's output buffers are sized
# for that load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.35 [all_outputs]
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Ports on clk_core
# ---------------------------------------------------------------------------

# Budgets. Every engine port is registered on both sides. The top's framer
# and reassembly registers lie in the band's channel, at most about 1.6 mm
# of route below the pins of a north engine (785 um of south engine, a
# 30 um channel and the band). Clock to output and that route, buffered on
# TopMetal1, take about 1.5 ns at the slow corner. The top gets 3.5 ns on
# either side at both grades, and the engine keeps 8.0 - 0.25 - 3.5 =
# 4.25 ns between its pins and its registers at 125 MHz, and 7.5 - 0.25 -
# 3.5 = 3.75 ns at 133 MHz. The minimum is 0, the top's registers at the same
# mean clock arrival. Shift and capture budget a quarter of the tester's
# period for the chains' pins.
set data_inputs  [get_ports {rst_core_n enable in_valid in_first in_data[*] rep_addr[*] rep_we rep_re bist_start}]
set data_outputs [get_ports {out_valid out_data[*] bist_busy bist_fail[*]}]
set test_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set budget      3.5
set test_budget [expr {$mode in {shift capture} ? 10.0 : $budget}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $budget      $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_output_delay {*}$outside -max $budget      $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0          $test_outputs
