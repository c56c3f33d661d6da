# The tile's revision 1.1 sign-off with power and IR drop taken at the slow corner
include = ["signoff/kb_tile_r1_1.toml"]

[power]
corner = "SS"
