# Routed summary of an ECO's final database, read in a session of its own as
# the flow's final stage reads the release's. Read in the ECO's own session,
# after its repairs, the top's output ports came out 17 ps short of what a
# fresh session gives on the same database and parasitics.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_corners {SS FF}
open_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
read_spef $build/final.spef

report_placement route SS
set lines [split [string trim [read_file $reports/eco_checks.rpt]] \n]
add_to_summary route [concat $lines [report_clock_tree route {SS FF}]]
puts [read_file $reports/route_summary.rpt]
