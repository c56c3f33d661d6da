# kb_tile revision 1.1: the error location register and the read data
# cleared in reset, as an ECO on the released routed tile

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

# A released net with this many of the patch's loads drives them through a
# buffer of their own
set eco_isolation_fanout 8
set eco_isolation_buffer BUFx4f_ASAP7_75t_R

eco_patch_logic $::env(ECO_PATCH) $::env(ECO_CHAINS) $build/scan_chains.txt
eco_finish
