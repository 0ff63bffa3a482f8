# ---------------------------------------------------------------------------
# views.tcl
# Timing view of one level at one corner
# ---------------------------------------------------------------------------

# FLOW_CORNERS names the one corner of the session. With several corners
# loaded, every view gets the slow corner's clock to output, which would
# hide hold misses at the level above.
source flow/$::env(FLOW_LEVEL)/setup.tcl
if {[llength $corners] != 1} {
    error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
read_db [stage_path eco odb]
set_routing_layers -signal $signal_min-$signal_max

# The model would count a driving cell into every arc, so the constraints
# are read without theirs.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set views_sdc $build/views_$corner.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
