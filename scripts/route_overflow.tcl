# Global-route overflow of a routed database, measured afresh with the
# level's own layers and reserve, so that two layouts of a level compare

source flow/lib/common.tcl
source flow/lib/report.tcl

read_views SS
read_db $::env(OVERFLOW_DB)
source $flow/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

set log $::env(OVERFLOW_LOG)
tee -file $log [list global_route -verbose -allow_congestion]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [read_file $log] -> overflow]} {
    error "overflow: no total in the router's report ($log)"
}
puts "overflow: [file tail $::env(OVERFLOW_DB)] $overflow tracks"
