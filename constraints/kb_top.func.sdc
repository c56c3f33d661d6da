# kb_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 671 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low by the test controller outside shift, so every scan
# flop takes its D input. Shifting is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the boundary
set data_inputs [get_ports {hdr_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set data_outputs [get_ports {key_* cfg_ack cfg_rdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk rst_n reg_rst_n scan_en scan_in*}]
set_load 5 $data_outputs
set_load 5 [get_ports scan_out*]

# Header from the parser, west edge
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 270 [get_ports hdr_*]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_*]

# Keys to the TCAM array, east edge
set_output_delay {*}$core_outside -max 336 [get_ports key_*]
set_output_delay {*}$core_outside -min 0 [get_ports key_*]

# Register port, south edge
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 1600 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_outside -max 1600 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan data, north edge. The last scan bit is the register clock's chain.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set register_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set register_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max 2000 $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max 2000 $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# Scan data only ends on scan inputs that scan_en deselects here, and the scan
# outputs carry no function. Setup is judged in the shift mode, and hold is
# kept so that the shift paths get their hold repair in this mode too.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Crossings between the core and register clocks go through the register
# front end's handshake and synchronizers, which hold the data stable while
# the request crosses. Each direction is bounded to one core period so that
# the data settles before the synchronized request is used.
set_max_delay -ignore_clock_latency 671 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 671 -from [get_clocks reg_clk] -to [get_clocks clk]

# The synchronizers absorb any arrival time on a crossing, so hold between
# the two clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset pins are asynchronous and reach only their synchronizers' first
# stages. The clock named here only gives the pin an arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# The reset pins change with no relation to either clock, so the path into
# each synchronizer is bounded like a crossing, and has no hold check.
set_max_delay -ignore_clock_latency 671 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
