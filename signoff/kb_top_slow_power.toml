# The top's sign-off with power and IR drop taken at the slow corner
include = ["signoff/kb_top.toml"]

[power]
corner = "SS"
