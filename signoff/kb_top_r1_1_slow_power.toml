# The top's revision 1.1 sign-off with power and IR drop taken at the slow
# corner; run it with -D tile_run=build/signoff/kb_tile_r1_1_slow_power so that
# the tiles count with their power at the same corner
include = ["signoff/kb_top_r1_1.toml"]

[power]
corner = "SS"
