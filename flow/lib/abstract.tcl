# Abstract of a routed level for the level above: LEF, and a Liberty model
# of one corner (CORNER), each corner in a session of its own

source [file join [file dirname [info script]] common.tcl]

# Views are named by the corner's role at sign-off
set corner $::env(CORNER)
set role [dict get {SS slow FF fast TT typical} $corner]
set views $build/abstract
file mkdir $views

read_views $corner
open_stage final

# The model must not carry the boundary's driving cells in its arcs, so the
# constraints are read without set_driving_cell.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $views/views.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# The model carries the tree's latency, so the clock is propagated and the
# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${block_name}_$role -cell_name $block_name \
    $views/${block_name}_$role.lib

if {$corner eq "SS"} {
    source $flow/abstract.tcl
}
