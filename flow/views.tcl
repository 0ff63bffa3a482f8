# ---------------------------------------------------------------------------
# views.tcl
# Timing view of one corner, or constraints of one mode
# ---------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db [stage_path eco odb]
set_routing_layers -signal $signal_min-$signal_max
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Constraints of a mode
# ---------------------------------------------------------------------------

# The level's constraints with the mode's case analysis, clocks
# propagated and the port budgets at their reference registers. The
# parasitics come first, so that each budget counts from the register
# nearest the mean extracted arrival at every corner loaded.
# A mode whose name ends in _133 is the 133 MHz grade's (clk_core at 7.5
# ns), any other the 125 MHz grade's (8.0 ns), whatever the layout was
# closed at.
if {[info exists ::env(FLOW_MODE)]} {
    set view $::env(FLOW_MODE)
    if {[regexp {^(\w+)_133$} $view -> mode]} {
        set ::GRADE_PERIOD 7.5
    } else {
        set mode $view
        set ::GRADE_PERIOD 8.0
    }
    set ::SIGNOFF_MODE $mode
    foreach corner $corners {
        read_spef -corner $corner $build/final_$corner.spef
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc $build/mode_$view.sdc

    # Each driving cell names the first corner's library, which a session
    # of another corner may lack, so the name is dropped and every corner
    # takes its own buffer.
    set file [open $build/mode_$view.sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $build/mode_$view.sdc w]
    puts -nonewline $file $text
    close $file
    exit
}

# ---------------------------------------------------------------------------
# Timing view of a corner
# ---------------------------------------------------------------------------

# FLOW_CORNERS names the one corner of the session. With several corners
# loaded, every view gets the slow corner's clock to output, which would
# hide hold misses at the level above.
if {[llength $corners] != 1} {
    error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# The model would count a driving cell into every arc, so the constraints
# are read without theirs.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set views_sdc $build/views_$corner.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

# Each corner's view is characterized on that corner's parasitics.
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
