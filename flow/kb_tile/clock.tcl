# kb_tile clock tree

# Buffers only, in the fastest flavour, so that the insertion delay stays
# short and moves little between corners
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Sign-off holds clock pin slew to 60 ps at the typical corner, and the tree
# is built to meet it at the slow corner. Leaf wires are estimated as M5 but
# routed lower, which cost 12 ps after extraction at an aim of 60, so the
# tree aims at 50.
set clock_max_slew 50

# Trunk nets that spanned half the die reached 80 ps at the far buffers
set clock_buffer_distance 40

# The port registers have to stand within 30 ps of the mean arrival
set clock_max_skew 30

# Hold repair aims 8 ps past zero at both corners. Routing took about 1 ps of
# it, and flat timing at the top reads hold inside a block a few ps worse.
set hold_margin 8

# Setup repair aims at zero: the tile's own sign-off kept over 20 ps
set setup_margin 0
