# Routing stage: global route, repair on its wires, detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] regions.tcl]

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

# Global route. The router stops on any edge short of tracks. Its own
# final table gives the overflow over the derated capacity, and the
# congestion report lists those edges. The router keeps its congestion
# markers in the database and writes an earlier route's markers again when
# a later one stores none, so they are cleared before each route.
proc route_globally {log} {
    set category [[db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $::reports/route_congestion.rpt
    tee -file $log [list global_route -verbose -congestion_report_file $::reports/route_congestion.rpt]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [read_file $log] -> overflow]} {
        error "route: no overflow total in the router's report ($log)"
    }
    return $overflow
}
set first_overflow [route_globally $reports/global_route_first.log]
estimate_parasitics -global_routing

# A level that balances its clock tree by hand does so again on the global
# routes, which move its arrivals by some tens of ps from the placement's
# estimate
if {[file exists $flow/clock_balance.tcl]} {
    set balance_estimate {estimate_parasitics -global_routing}
    set balance_edit_begin {global_route -start_incremental}
    set balance_edit_end {join_regions; detailed_placement; global_route -end_incremental}
    source $flow/clock_balance.tcl
}
report_clock_tree global_route {SS FF}

# The timer gives a net under case analysis a nominal slew, so the scan
# enable's tree is repaired with its constant lifted, and the constraints are
# read again after
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $routing_slew_margin -cap_margin $routing_slew_margin
read_sdc $::env(SDC_FILE)

# Repair on the global wires, then route the changes again
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
join_regions
detailed_placement
check_placement
file delete $reports/route_congestion_first.rpt
if {[file exists $reports/route_congestion.rpt]} {
    file copy $reports/route_congestion.rpt $reports/route_congestion_first.rpt
}
set overflow [route_globally $reports/global_route.log]
estimate_parasitics -global_routing

# The second global route moves the clock wires too, so such a level
# balances its tree once more before detailed routing
if {[file exists $flow/clock_balance.tcl]} {
    source $flow/clock_balance.tcl
}
report_clock_tree global_route_repaired {SS FF}


# Detailed route
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

# Routing moved hold at the fast corner by up to 4 ps, so setup and hold are
# repaired again on extracted wires, and the result is checked anew
run_hook routed_repair

# Detailed routes, and the repair's own routing, move the clock wires of a
# hand-balanced tree by up to 30 ps from the global routes' estimate, so
# such a level balances it once more on extracted wires and routes each
# change at once
if {[file exists $flow/clock_balance.tcl]} {
    set balance_estimate {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules}
    set balance_edit_end {join_regions; detailed_placement; global_route -end_incremental
        detailed_route -output_drc $reports/route_drc.rpt {*}$route_options}
    set pad_rounds $routed_pad_rounds
    source $flow/clock_balance.tcl

    # The new skew costs some setup and hold, which is repaired once more
    run_hook routed_repair
}
detailed_route -check_only -output_drc $reports/route_drc.rpt
set drc_count [drt::detailed_route_num_drvs]

# The kit has no antenna rules, but the check runs anyway
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]

set out [open $reports/route_checks.rpt w]
puts $out [format "%-28s %d" "global route overflow" $overflow]
puts $out [format "%-28s %d" "overflow before repair" $first_overflow]
puts $out [format "%-28s %d" "router DRC violations" $drc_count]
puts $out [format "%-28s %d" "antenna violations" $antenna_count]
close $out
save_stage route
