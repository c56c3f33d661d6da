include = ["signoff/kb_top.limits.toml", "signoff/kb_top.bumps.toml"]
design = "designs/kb_top.json"
patience = 4

# A whole run can read a copy of the layout by -D layout=FOLDER, a copy of
# the tile's views by -D tile=FOLDER, and the tile's whole run that they
# passed in by -D tile_run=FOLDER
[vars]
layout = "build/kb_top"
tile = "build/kb_tile"
tile_run = "build/signoff/kb_tile"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "kb_tile"
lef = "$tile/abstract/kb_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/abstract/kb_tile_slow.lib", fast = "$tile/abstract/kb_tile_fast.lib", typical = "$tile/abstract/kb_tile_typical.lib" }
report = "$tile_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/kb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["key_*"]
modes = ["shift"]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan data from and to the tester, 2.0 ns of the 5.0 ns shift period
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# Clocks, resets and scan take the same driver and load as the data ports
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Faults of the design review, each planted back into a copy of the RTL
[[fault]]
patch = "tests/faults/f1_lane_gate_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/f2_range_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/f6_commit_unflagged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_1_shared_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_3_replay_performed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_4_parity_unqualified.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_5_field_count.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["key_tag[1]", "key_tag[9]", "key_tag[17]", "key_tag[25]", "key_tag[33]", "key_tag[41]", "key_tag[49]", "key_tag[57]", "key_tag[65]", "key_tag[73]", "key_tag[81]", "key_tag[89]", "key_tag[97]", "key_tag[105]", "key_tag[113]", "key_tag[121]", "key_tag[129]", "key_tag[137]", "key_tag[145]", "key_tag[153]", "key_tag[161]", "key_tag[169]", "key_tag[177]", "key_tag[185]"]
reason = "the segment bit of a segment 0 tag is 0 by definition (interface document, Key layout)"

# Power and IR drop at the peak workload: the sustained window of back-to-back
# minimum frames with every lane on a two-segment profile
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
