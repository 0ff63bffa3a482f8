# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of the flat layout, one corner and mode
# ---------------------------------------------------------------------------

source scripts/flat_load.tcl

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set table  $::env(FLAT_TABLE)
# Hold's least slack: the specification's margin at both grades. The grade
# itself comes to the constraints as GRADE_PERIOD in the environment.
set hold_margin $::env(FLAT_HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set file [open $report w]
puts $file "flat timing, corner $corner, mode $mode, clk_core period [get_property [get_clocks clk_core] period] ns"
puts $file "netlists and $parasitics parasitics of $engine_run and $top_run"
foreach clock {clk_core clk_cfg} {
    puts $file "port budgets of $clock count from $reference($clock)"
}
close $file
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
# Paths that cross an engine's boundary, either way: the five worst of
# each side through the engines' hierarchical pins
set boundary {}
foreach engine $::env(FLAT_ENGINES) {
    foreach pin [get_pins $engine/*] {
        if {[get_property $pin direction] in {input output} && ![string match {*clk_core} [get_full_name $pin]]} {
            lappend boundary $pin
        }
    }
}
if {[llength $boundary] == 0} {
    error "flat_timing: no boundary pin of the engines $::env(FLAT_ENGINES)"
}
set file [open $report a]
puts $file "\npaths between the top and an engine ([llength $boundary] boundary pins)"
close $file
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Every endpoint within 0.3 ns of its least slack, with its startpoint, as
# a table for the paths' classes (scripts/path_classes.py)
set file [open $table w]
puts $file "side\tslack_ns\tendpoint\tstartpoint"
foreach {side least} [list max 0.3 min [expr {$hold_margin + 0.3}]] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $least] {
        puts $file [format "%s\t%.4f\t%s\t%s" $side [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}
close $file

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set failed 0
set period [get_property [get_clocks clk_core] period]
foreach {check side least} [list setup max 0.0 hold min $hold_margin] {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set ok [expr {$worst >= $least}]
    puts [format "%-4s flat %-5s %-5s %-4s %.1f ns, worst slack %7.3f ns (at least %.3f), total negative %8.3f ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $check $mode $corner $period $worst $least $total]
    if {!$ok} {
        set failed 1
    }
}
exit $failed
