# ---------------------------------------------------------------------------
# engine_liberty.tcl
# Routed engine timed at its timing model's table points
# ---------------------------------------------------------------------------

foreach lef $::env(LIBERTY_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBERTY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LIBERTY_NETLIST)
link_design pc_engine

# ---------------------------------------------------------------------------
# Constraints as the views read them
# ---------------------------------------------------------------------------

# flow/views.tcl reads the engine's constraints with no mode set and
# without set_driving_cell, so the mode variable is cleared here as well.
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
set file [open $::env(LIBERTY_SDC)]
set lines [split [read $file] \n]
close $file
set views_sdc $::env(LIBERTY_OUT)/views.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_SPEF)

# Every loaded net must come from the extraction. The unused data outputs
# of the memories drive no net, so they are listed but left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL engine Liberty: no parasitic annotation report"
    exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] + $partial > 0} {
    puts "FAIL engine Liberty: [llength $unannotated] loaded nets unannotated and $partial partially\
          annotated in $::env(LIBERTY_SPEF) (first: [lrange $unannotated 0 4])"
    exit 1
}
puts "INFO engine Liberty: every loaded net annotated ($listed drivers without a load listed)"

# ---------------------------------------------------------------------------
# Ports at the clock's edge
# ---------------------------------------------------------------------------

# A model arc counts from the clock port's edge: input delay 0, output
# delay 0, no uncertainty. A setup or hold constraint is then the period
# less the port's setup slack, or less its hold slack, and a clock to output
# the period less the output's setup slack, or its hold slack.
set clock  [get_clocks clk_core]
set period [get_property $clock period]
set clock_port [get_ports clk_core]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk_core"} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_input_delay  0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold  0 $clock

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

set steps {}
set file [open $::env(LIBERTY_STEPS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] step port direction value
    dict lappend steps $step $port $direction $value
}
close $file

proc time_of {value} {
    if {[string is double -strict $value] && abs($value) < 1e10} {
        return $value
    }
    return ""
}

set output [open $::env(LIBERTY_LAYOUT) w]
puts $output "step\tport\tcheck\tedge\tns"
# A load set after the parasitics is timed wrongly until they are read
# again, so each new set of loads reads them again.
set loads {}
dict for {step settings} $steps {
    set new_loads {}
    foreach {port direction value} $settings {
        set object [get_ports $port]
        if {$direction eq "output"} {
            set_load $value $object
            lappend new_loads $value
        } else {
            set_input_transition $value $object
        }
    }
    if {$new_loads ne $loads} {
        read_spef $::env(LIBERTY_SPEF)
        set loads $new_loads
    }
    # Every port is read, also one without an arc, so that a pin that the
    # layout times but the model leaves out is seen.
    foreach object [concat $inputs $outputs] {
        set port [get_full_name $object]
        # A port held by case analysis has no path, though its slack reads 0
        if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
            continue
        }
        set direction [get_property $object direction]
        foreach edge {rise fall} {
            set late  [time_of [get_property $object slack_max_$edge]]
            set early [time_of [get_property $object slack_min_$edge]]
            if {$direction eq "input"} {
                set times [list setup [expr {$late eq "" ? "untimed" : $period - $late}] \
                               hold  [expr {$early eq "" ? "untimed" : -$early}]]
            } else {
                set times [list output_max [expr {$late eq "" ? "untimed" : $period - $late}] \
                               output_min [expr {$early eq "" ? "untimed" : $early}]]
            }
            foreach {check time} $times {
                if {$time ne "untimed"} {
                    set time [format %.5f $time]
                }
                puts $output [format "%s\t%s\t%s\t%s\t%s" $step $port $check $edge $time]
            }
        }
    }
}
close $output
puts "INFO engine Liberty: [dict size $steps] steps timed at period $period ns into $::env(LIBERTY_LAYOUT)"
