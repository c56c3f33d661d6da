# kb_tile revision 1.1: the error location register, as an ECO on the
# released routed tile

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/clock_report.tcl
source flow/lib/eco.tcl

eco_open $::env(ECO_START)

# Repair on placement aims past the release's flow slack, since the new
# nets' wires are not known yet, and on extracted wires at the release's
# worst flow slack (12.9 ps at SS, run r22)
set eco_setup_margin 15
set setup_margin 13

eco_patch_logic $::env(ECO_PATCH) $::env(ECO_CHAINS) $build/scan_chains.txt
eco_finish
