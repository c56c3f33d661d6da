include = ["signoff/kb_top.limits.toml", "signoff/kb_top.bumps.toml"]
design = "designs/kb_top_r1_1.json"
patience = 4

# A whole run can read a copy of the layout by -D layout=FOLDER, a copy of
# the tile's views by -D tile=FOLDER, and the tile's whole run that they
# passed in by -D tile_run=FOLDER
[vars]
layout = "build/r1_1/kb_top"
tile = "build/r1_1/kb_tile"
tile_run = "build/signoff/kb_tile_r1_1"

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

# Faults of the design review, each planted back into the patched copy of
# the RTL that the revision builds from (the same faults as release 1.0's)
[[fault]]
patch = "tests/faults/r1_1/f1_lane_gate_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/f2_range_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/f6_commit_unflagged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/r2_1_shared_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/r2_3_replay_performed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/r2_4_parity_unqualified.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_1/r2_5_field_count.patch"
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

# Crossings between the core clock and the register clock, and the reset
# pins (interface document, Clocks and resets and Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ack", "u_core_regs.core_busy", "u_reg_front.request"]
reason = "four-phase request and acknowledge of the register port: each level crosses through a two-stage kb_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta"]
reason = "register reset pin, asynchronous, synchronized into reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "core reset pin, asynchronous, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.q"]
reason = "the core's synchronized reset, seen by the register front end through its own two-stage kb_sync, so that no request is captured while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_write", "u_reg_front.held_addr", "u_reg_front.held_wdata", "u_reg_front.held_replay"]
to = ["u_core_regs.bus_write", "u_core_regs.bus_addr", "u_core_regs.bus_wdata", "u_core_regs.command_replay", "u_core_regs.command_target"]
reason = "held request fields, stable from before the request rises until the acknowledge is seen; the core copies them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
to = ["u_reg_front.cfg_rdata"]
reason = "read data, stable from before the core's acknowledge rises until the request falls; the front end captures it only once its synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "scan data, read only in shift mode; in this mode scan_en = 0 deselects it inside the tiles, whose timing model keeps the scan inputs' arcs"

# Revision 1.1 is an ECO on the released routed top, whose pins, outline,
# placement and clock tree it keeps; it reads revision 1.1's tile views, whose
# pins and outline are those of release 1.0. The fillers that it takes out and
# puts back are not counted as changes. The exceptions are the cells of the
# old cone of the ID's read data bit 4, which the ECO sweeps.
[frozen]
start = "build/kb_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_32283_", "_32284_", "load_slew61070", "rebuffer11116", "rebuffer11118", "rebuffer17788"]
reason = "the ECO sweeps the old cone of read data bit 4, which the ID's new value changes"

# Goals of the ECO, set from the patch's synthesis: 6 cells of new logic,
# with room for repair buffers; no cell of the release moved or resized; the
# 6 cells of the old cone removed; and nets rerouted within ten times the
# dozen or so nets whose pins the patch changes, since the router also moves
# wires beside them
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
