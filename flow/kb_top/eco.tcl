# kb_top revision 1.1: the ID's new value and the register front end's
# capture, as an ECO on the released routed top, which reads revision 1.1's
# tile views

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/clock_report.tcl
source flow/lib/eco.tcl

eco_open $::env(ECO_START)

# Repair on placement aims a little past the level's own margin, since the
# new nets' wires are not known yet
set eco_setup_margin 15

# A released net with this many of the patch's loads drives them through a
# buffer of their own
set eco_isolation_fanout 8
set eco_isolation_buffer BUFx4f_ASAP7_75t_R

eco_patch_logic $::env(ECO_PATCH) $::env(ECO_CHAINS) $build/scan_chains.txt
eco_finish
