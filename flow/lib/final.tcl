# Final stage: fillers, checks, final views, extraction and sign-off reports

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_corners {SS FF}
open_stage route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values

# Fillers in every gap, each flavour beside its own kind, then the supplies
# of the new cells
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The router's own check on the filled layout
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc_count [drt::detailed_route_num_drvs]

# Extraction drops the router's patches, so the views are written first
save_stage final
write_verilog $build/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Routed summary: the placement's lines, then routing, slack by corner and the clock
report_placement route SS
set lines [split [string trim [read_file $reports/route_checks.rpt]] \n]
lappend lines [format "%-28s %d" "router DRC after fill" $drc_count]
add_to_summary route [concat $lines [report_clock_tree route {SS FF}]]

# Limits again with the scan enable free, as the timer gives a constant net a
# nominal slew
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/route_limits.rpt
set limit_count [regexp -all {VIOLATED} [read_file $reports/route_limits.rpt]]
add_to_summary route [list [format "%-28s %d" "slew and load violations" $limit_count]]
puts [read_file $reports/route_summary.rpt]

if {$drc_count > 0} {
    error "final: $drc_count router DRC violations on the filled layout"
}
