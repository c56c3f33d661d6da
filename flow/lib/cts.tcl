# Clock tree stage: tree, port budgets on the built tree, setup and hold repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_corners {SS FF}
open_stage place
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A level whose registers stand apart from its hardened blocks builds its
# own trunk and balances it in its clock_tree.tcl
source $flow/clock.tcl
if {[file exists $flow/clock_tree.tcl]} {
    source $flow/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_slew $clock_max_slew -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance
}

# The port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
report_placement cts SS
add_to_summary cts [report_clock_tree cts {SS FF}]
save_stage cts
