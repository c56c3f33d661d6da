# kb_top settings

# Outline: two columns of four tiles between the west, east and south strips,
# in a die about 1.4 times as tall as wide
set aspect 1.4
set core_space 1.08
set channel 12.0
set west_strip 90.0
set south_strip 30.0
set north_margin 5.9
set least_east_strip 20.0

# Hardened tiles, u_tile<N> with tile 2r west and 2r+1 east in row r, read
# by their abstract. The tile's key and header pins alternate between M4
# and M6, and its clock, reset and scan pins are on M5, so the tiles stand
# on the tracks of all three.
set tile_master kb_tile
set tile_columns 2
set tile_rows 4
set tile_pin_layers {M4 M5 M6}
set tile_views [file join [file dirname $build] kb_tile abstract]
set block_lefs [list $tile_views/kb_tile.lef]
set block_libs(SS) [list $tile_views/kb_tile_slow.lib]
set block_libs(FF) [list $tile_views/kb_tile_fast.lib]
set block_libs(TT) [list $tile_views/kb_tile_typical.lib]

# Pins, from the orders in flow/pins
set pin_orders flow/pins
set edge_pin_layers {M4 M6}
set south_pin_layers {M5}
set north_pin_layers {M5}

# Routing. Clock trunks keep to M4 and above. The top's cells stand only in
# the strips, so its layers keep less in reserve than the tile's: M2, where
# the pins are reached, a quarter of its tracks, M3 a fifth and M4 and M5 a
# tenth. M6 and M7 keep 5%, because over the tiles they carry straight wires
# through the bands and nothing else. With the tile's reserve on M3 to M5,
# the channels by the west strip and the margin above the top row, where the
# tiles' scan wires fan out to their pins, overflowed by a few tracks.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustments {M2 0.25 M3 0.2 M4-M5 0.1 M6-M7 0.05}

# Slew and load repair on global routes keeps a fifth of each limit for
# detailed routing
set routing_slew_margin 20

# Scan: the tiles' chains take the first scan bits and go straight to their
# pins, then come the top's own chains of the core clock and the register
# clock
set tile_scan_bits [expr {[package_value TILES] * [package_value TILE_CHAINS]}]
set core_chains [package_value TOP_CORE_CHAINS]
set scan_domains [list \
    [list clk $core_chains $tile_scan_bits] \
    [list reg_clk [package_value TOP_REG_CHAINS] [expr {$tile_scan_bits + $core_chains}]]]
set scan_chain_limit 400

# Placement
set place_density 0.55

# Room kept free beside a tile's long edges for its pins, and the depth of
# each placement region from its edge
set pin_clearance 2.16
set capture_depth 20.0
set bank_depth 40.0
set crossing_depth 8.0
set key_depth 20.0
set relay_height 60.0

# Share of a west tile's M6 band tracks that the wires to the east tile take
set band_share 0.9
