# Floorplan stage: outline, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]

read_views SS
read_verilog $build/synth.v
link_design $block_name
read_sdc $::env(SDC_FILE)

# The outline is sized on the scan netlist, so the flops are swapped first
swap_scan_flops

source $flow/floorplan.tcl

# Taps, within the kit's 30 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $flow/grid.tcl

report_design_area > $reports/floorplan_area.rpt
save_stage floorplan
