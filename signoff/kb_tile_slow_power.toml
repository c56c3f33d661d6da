# The tile's sign-off with power and IR drop taken at the slow corner
include = ["signoff/kb_tile.toml"]

[power]
corner = "SS"
