include = "signoff/kb_tile.limits.toml"
design = "designs/kb_tile_r1_1.json"
patience = 3

# A whole run can read a copy of the layout by -D layout=FOLDER
[vars]
layout = "build/r1_1/kb_tile"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kb_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The tile's ports are registered on both sides of the boundary, in the top's
# T2 and T3 banks beside the tile edge. Each side gets 60 % of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["key_tag[1]", "key_tag[9]", "key_tag[17]"]
reason = "the segment bit of a segment 0 tag is 0 by definition (interface document, Key layout)"

# The tile's own bench at its ports. The top's bench reaches the tile only
# through the top's bus stage, which stays in reset a cycle longer at each
# end, so it cannot see the tile's acknowledge in reset.
[[extra_bench]]
top = "kb_tile_tb"
files = ["build/r1_1/src/model/kb_model_pkg.sv", "build/r1_1/src/tb/kb_tile_tb.sv"]
plusargs = [
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=registers +seed=2",
  "+test=traffic +seed=3",
]

# Power and IR drop at the peak workload: the sustained window of back-to-back
# minimum frames with every lane on a two-segment profile
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
