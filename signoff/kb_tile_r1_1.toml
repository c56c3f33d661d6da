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

# The design's bench is the tile's own, at its ports: it sees the tile's
# acknowledge in reset, which the top's bench cannot, and its workload run is
# the tile's peak workload for power. The top's bench tests the tile where it
# stands, in the top's configuration.

# Power and IR drop at the peak workload: the sustained window of back-to-back
# minimum frames with every lane on a two-segment profile
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Revision 1.1 is an ECO on the released routed tile, whose pins, outline,
# placement and clock tree it keeps. The fillers that it takes out and puts
# back are not counted as changes, so they need no entry. The exceptions are
# the cells of the old read-word cones that the patch leaves unread, which
# the ECO sweeps, and the patch's new registers, which are new sinks of the
# core clock and of the lookup clock.
[frozen]
start = "build/kb_tile/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_34226_", "_34227_", "_34229_", "_34230_", "_34231_", "_34232_", "_34233_", "_34234_", "_37685_", "_37690_", "_37691_", "_37694_", "_37697_", "_37700_", "_37701_", "_37702_", "_37708_", "_37709_", "_37713_", "_37717_", "_37718_", "_37719_", "_37723_", "_37724_", "_37725_", "_37779_", "_37780_", "_37782_", "_37788_", "_37790_",
  "u_regs.clear_location_e*", "u_regs.clear_map_e*", "u_regs.clear_port_class_e*", "u_regs.clear_profile_e*", "u_regs.clear_range_e*", "u_regs.error_lane_e*", "u_regs.error_source_e*", "u_regs.error_table_e*", "u_regs.error_word_e*", "u_regs.location_lane*", "u_regs.location_source*", "u_regs.location_table*", "u_regs.location_valid*", "u_regs.location_valid_b*", "u_regs.location_word*", "u_regs.lookup_error_e*", "u_regs.map_read_bad_e*", "u_regs.port_class_read_bad_e*", "u_regs.profile_read_bad_e*", "u_regs.range_read_bad_e*", "u_regs.range_word_e*", "u_regs.read_index_b*", "u_regs.read_map_e*", "u_regs.read_port_class_e*", "u_regs.read_profile_e*", "u_regs.read_range_e*", "u_shared.class2*", "u_shared.class3*", "u_shared.port2*", "u_shared.port3*", "u_shared.range_bad3*",
]
reason = "the ECO sweeps the old cones of the register read word's changed bits and clocks the error location's new registers from the nearest leaves"

# Goals of the ECO, set from the patch's synthesis: 98 registers and 277
# cells of new logic, with up to half as many again for repair; no cell of
# the release moved or resized; the 30 cells of the old cones removed; and
# nets rerouted within three times the 800 or so nets whose pins the patch
# changes, since the router also moves wires beside them
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
