# Placement stage: scan chains, timing-driven placement, repair and legal placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

read_views SS
open_stage floorplan
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# First placement, which gives the chains their order
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit $build/scan_chains.txt

# Port buffers. The scan enable is held by case analysis, which buffer_ports
# passes over, so it gets its own buffer and repair builds its tree.
buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_buffer -net_name scan_en_tree

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_placement place
save_stage place
