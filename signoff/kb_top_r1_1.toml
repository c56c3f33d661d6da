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
# old cones of the ID's read data bit 4 and of the register front end, which
# the ECO sweeps (the list that scripts/eco_patch.py writes under
# eco_cells_swept), and the front end's new register, a new sink of reg_clk.
[frozen]
start = "build/kb_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_32193_", "_32194_", "_32195_", "_32197_", "_32198_", "_32201_", "_32202_", "_32204_",
  "_32206_", "_32208_", "_32210_", "_32212_", "_32214_", "_32216_", "_32218_", "_32220_",
  "_32222_", "_32224_", "_32226_", "_32228_", "_32230_", "_32232_", "_32234_", "_32236_",
  "_32238_", "_32240_", "_32242_", "_32244_", "_32246_", "_32248_", "_32250_", "_32252_",
  "_32254_", "_32256_", "_32258_", "_32260_", "_32262_", "_32264_", "_32283_", "_32284_",
  "_32877_", "_32878_", "_32879_", "_32880_", "_32881_", "_32882_", "_32883_", "_32884_",
  "_32885_", "_32886_", "_32887_", "_32888_", "_32889_", "_32890_", "_32891_", "_32892_",
  "_32893_", "_32894_", "_32895_", "_32896_", "_32897_", "_32898_", "_32899_", "_32900_",
  "_32901_", "_32902_", "_32903_", "_32904_", "_32905_", "_32906_", "_32907_", "_32908_",
  "_33661_", "_33663_", "_33665_", "_33667_", "_33669_", "_33671_", "_33673_", "_33675_",
  "_33677_", "_33679_", "_33681_", "_33683_", "_33684_", "_33685_", "_33686_", "_33687_",
  "_33753_", "_33822_", "_33823_", "hold66470", "hold69644", "hold69646", "hold69652", "hold69691",
  "hold69770", "hold69793", "hold69840", "hold69846", "hold69876", "hold69906", "hold69908",
  "hold69921", "hold69922", "hold69925", "hold69926", "hold70272", "hold70278", "hold70294",
  "hold70340", "hold70368", "hold70372", "hold70501", "hold70599", "hold70600", "hold70702",
  "hold71150", "hold71151", "hold71152", "hold71153", "input22736", "input22738", "input22741",
  "load_slew57712", "load_slew57861", "load_slew58091", "load_slew58189", "load_slew58200",
  "load_slew58201", "load_slew58335", "load_slew58437", "load_slew58439", "load_slew58442",
  "load_slew58535", "load_slew58536", "load_slew58538", "load_slew58716", "load_slew58717",
  "load_slew61070", "load_slew65435", "load_slew65438", "rebuffer11116", "rebuffer11118",
  "rebuffer17329", "rebuffer17333", "rebuffer17334", "rebuffer17335", "rebuffer17336",
  "rebuffer17788", "rebuffer22536", "rebuffer22537", "rebuffer22544", "rebuffer22546",
  "rebuffer22551", "rebuffer22558", "rebuffer22561", "rebuffer33163", "rebuffer33166",
  "rebuffer33169", "rebuffer33170", "rebuffer33171", "rebuffer34355", "rebuffer34365",
  "rebuffer34366", "rebuffer34368", "rebuffer36361", "u_reg_front.taken*"
]
reason = "the ECO sweeps the old cones of read data bit 4, which the ID's new value changes, and of the register front end, and clocks the front end's new register from the nearest reg_clk leaf"

# Goals of the ECO, set from the patch's synthesis: 1 register and 99 cells
# of new logic, with up to half as many again for repair; no cell of the
# release moved or resized; the 167 cells of the old cones removed; and nets
# rerouted within three times the nets whose pins the patch changes, since
# the router also moves wires beside them
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 167

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
