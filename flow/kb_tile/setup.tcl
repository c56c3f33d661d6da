# kb_tile settings

# Outline: the scan netlist grows by 15% in layout and fills 60% of the core
set utilization 0.60
set growth 1.15
set aspect 1.25
set core_space 1.08

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Three horizontal M6 bands, each a ninth of the height, are left to the top
set band_layer M6
set band_height_share [expr {1.0 / 9}]
set band_centre_shares [list [expr {1.0 / 6}] 0.5 [expr {5.0 / 6}]]

# Scan
set scan_domains [list [list clk [package_value TILE_CHAINS] 0]]
set scan_chain_limit 400

# Placement
set place_density 0.62

# Clock trunks keep to M4 and above. M2 and M3, where the pins are reached,
# keep a quarter of their tracks in reserve, and the upper layers 15%.
set min_clock_layer M4
set routing_adjustments {M2-M3 0.25 M4-M6 0.15}

# Slew and load repair on global routes keeps a fifth of each limit for
# detailed routing
set routing_slew_margin 20

# A west tile's keys cross the east tile of its row in the M6 bands, and an
# east tile's register answers cross the west tile, where the top can place
# no buffer: up to 215 um of routed wire, or 42 fF (the top's routed run
# r10). Two-times buffers gave up to 342 ps of slew at the far end, against
# the 320 ps limit of the cell there, so these outputs are driven by
# four-times buffers.
set output_drivers {key_* BUFx4f_ASAP7_75t_L cfg_ack BUFx4f_ASAP7_75t_L cfg_rdata* BUFx4f_ASAP7_75t_L}
