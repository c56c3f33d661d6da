# Routing stage: global route, repair on its wires, detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_corners {SS FF}
open_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE)
source $flow/clock.tcl

# Layers and their reserve
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Global route. The router stops on any edge short of tracks, and the
# congestion report lists the edges that eat into the reserve.
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree global_route {SS FF}

# The timer gives a net under case analysis a nominal slew, so the scan
# enable's tree is repaired with its constant lifted, and the constraints are
# read again after
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $routing_slew_margin -cap_margin $routing_slew_margin
read_sdc $::env(SDC_FILE)

# Repair on the global wires, then route the changes again
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $reports/route_congestion.rpt
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree global_route_repaired {SS FF}

# Overflow in tracks over the derated capacity. An edge short of real tracks
# stops the router, and with no overflow it writes no report.
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $reports/route_congestion.rpt]] {
        incr overflow $tracks
    }
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# Routing moved hold at the fast corner by up to 4 ps, so setup and hold are
# repaired again on extracted wires, and the result is checked anew
run_hook routed_repair
detailed_route -check_only -output_drc $reports/route_drc.rpt
set drc_count [drt::detailed_route_num_drvs]

# The kit has no antenna rules, but the check runs anyway
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]

set out [open $reports/route_checks.rpt w]
puts $out [format "%-28s %d" "global route overflow" $overflow]
puts $out [format "%-28s %d" "router DRC violations" $drc_count]
puts $out [format "%-28s %d" "antenna violations" $antenna_count]
close $out
save_stage route
