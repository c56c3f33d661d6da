# kb_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock on both clock ports. Both come from one tester clock, so the
# two clocks are in phase and paths between them are timed as synchronous.
set period 5000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held high by the test controller for the whole shift, so every
# scan flop takes SI and every clock gate is open. Capture is timed in the
# functional mode.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the boundary
set data_inputs [get_ports {hdr_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set data_outputs [get_ports {key_* cfg_ack cfg_rdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk rst_n reg_rst_n scan_en scan_in*}]
set_load 5 $data_outputs
set_load 5 [get_ports scan_out*]

# Functional ports keep their functional budgets while the tester holds them
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$core_outside -max 270 [get_ports hdr_*]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_*]
set_output_delay {*}$core_outside -max 336 [get_ports key_*]
set_output_delay {*}$core_outside -min 0 [get_ports key_*]
set_input_delay {*}$register_outside -max 1600 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_outside -max 1600 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan data, north edge. The longest path on the die runs from a north pin to
# a tile's south edge and on to its first flop, about 600 um or 400 ps
# buffered at the slow corner. We keep 1000 ps of the period for it and give
# the tester 2000 ps on each side. The last scan bit is the register clock's
# chain.
set scan_outside 2000
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set register_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set register_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core_outside -max $scan_outside [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_outside [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max $scan_outside $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max $scan_outside $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# No chain crosses between the domains, so the only paths from one clock to
# the other are the functional crossings, which end on D inputs that scan_en
# deselects here. They keep their functional bound of one core period.
set_max_delay -ignore_clock_latency 671 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 671 -from [get_clocks reg_clk] -to [get_clocks clk]

# The two clock trees are not balanced against each other, and the value
# that a crossing leaves on a deselected D input is never captured, so those
# paths have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset pins are asynchronous and reach only their synchronizers' first
# stages. The clock named here only gives the pin an arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# The reset pins stay inactive while shifting but are still asynchronous, so
# the path into each synchronizer keeps its bound and has no hold check.
set_max_delay -ignore_clock_latency 671 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
