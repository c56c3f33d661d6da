# kb_top clock trees

# Leaf trees, as in the tile: fast buffers only, so that the top's tree moves
# with the tile's from one corner to the other
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_slew 50
set clock_buffer_distance 40
set clock_max_skew 30

# Trunk from the clock pin to one tap for each strip and row. The rows in the
# strips are mostly placement regions, and the central channel has none, so
# the tree builder alone ran its trunk across the tiles with unbuffered wires
# of 600 um (1.3 ns of slew). The trunk is therefore built by hand, with a
# repeater at most every trunk_hop microns.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_hop 60.0

# Delay cells that bring every tap to the latest one, and every tile pin to
# that latency less the tile's own insertion delay. A BUFx4 beside the next
# cell adds about 21 ps at the slow corner and 13 ps at the fast one.
set pad_buffer BUFx4_ASAP7_75t_SL
set pad_buffer_delay 34.0
set pad_rounds 4
set routed_pad_rounds 2

# The slow and fast arrivals of every group, summed, end within this of
# the latest
set balance_tolerance 6.0

# The west tiles' keys cross the east tile with no buffer, so their hold at
# T3 can only come from the clock. The tiles' registers are therefore
# clocked this much after T3 and the header banks at each corner, which the
# hold into the tiles (over 40 ps at the fast corner) easily spares.
set block_clock_lag 6.0

# Hold repair aims 16 ps past zero at both corners. The key outputs' hold
# budget counts from the mean clock arrival of the top's registers at
# sign-off, and of every register, the tiles' too, in the flat timing run,
# which lies about 7 ps later at the fast corner. Aimed at 8 ps, as in the
# tile, the key outputs kept 3.3 ps alone and missed by 3.8 ps flat.
set hold_margin 16

# Setup repair aims 10 ps past zero. Aimed at zero, the flow's own report,
# the sign-off and flat timing read the worst header paths 3 ps apart, at
# -1.1, +1.9 and +0.57 ps (runs r17 and r20).
set setup_margin 10
