# kb_tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Scan shift clock on the core clock port
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# A west tile's keys cross the east tile of its row in the M6 bands, and an
# east tile's register answers cross the west tile, where the top can place no
# buffer. The tile's own output drivers carry that wire to the top's
# register: up to 215 um, or 42 fF, for the keys, and about 115 um, or
# 30 fF, for the answers (the top's routed run r10).
set_load 45 [get_ports {key_*}]
set_load 30 [get_ports {cfg_ack cfg_rdata*}]

# Port budgets. Every data port meets a register of the top on the other
# side, and that path crosses a channel (for the west column also the
# neighbouring tile), so the outside takes 60% of the period and the tile
# keeps 40% between its pin and its own register. The early budget gives no
# credit for the top register's clock-to-output, because the top may clock it
# up to the boundary skew ahead of the tile.
set outside [at_mean_arrival clk]
set outside_share 0.6
set late [expr {$outside_share * $period}]

# Header and register requests, west edge
set west_inputs [get_ports {hdr_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max $late $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# Register answers, west edge
set west_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max $late $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Keys, east edge
set east_outputs [get_ports {key_*}]
set_output_delay {*}$outside -max $late $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Reset and scan data, south edge
set south_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max $late $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $late [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
