# kb_top revision 1.1: the ID's new value, as an ECO on the released routed
# top, which reads revision 1.1's tile views

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/clock_report.tcl
source flow/lib/eco.tcl

eco_open $::env(ECO_START)

# Repair on placement aims a little past the level's own margin, since the
# new nets' wires are not known yet
set eco_setup_margin 15

eco_patch_logic $::env(ECO_PATCH) $::env(ECO_CHAINS) $build/scan_chains.txt
eco_finish
