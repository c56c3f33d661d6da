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
# the cells of the old read-word and read data cones that the patch leaves
# unread, which the ECO sweeps (the list that scripts/eco_patch.py writes
# under eco_cells_swept), and the patch's new registers, which are new sinks
# of the core clock and of the lookup clock.
[frozen]
start = "build/kb_tile/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_34014_", "_34015_", "_34016_", "_34019_", "_34025_", "_34026_", "_34028_", "_34031_",
  "_34032_", "_34033_", "_34034_", "_34035_", "_34036_", "_34038_", "_34039_", "_34040_",
  "_34042_", "_34043_", "_34044_", "_34045_", "_34047_", "_34048_", "_34049_", "_34050_",
  "_34051_", "_34052_", "_34053_", "_34055_", "_34056_", "_34057_", "_34058_", "_34059_",
  "_34060_", "_34061_", "_34062_", "_34063_", "_34064_", "_34065_", "_34066_", "_34067_",
  "_34068_", "_34069_", "_34070_", "_34071_", "_34072_", "_34073_", "_34074_", "_34075_",
  "_34076_", "_34077_", "_34078_", "_34079_", "_34080_", "_34081_", "_34082_", "_34083_",
  "_34084_", "_34085_", "_34086_", "_34087_", "_34088_", "_34089_", "_34090_", "_34091_",
  "_34092_", "_34093_", "_34094_", "_34095_", "_34096_", "_34097_", "_34098_", "_34099_",
  "_34100_", "_34101_", "_34102_", "_34103_", "_34104_", "_34105_", "_34106_", "_34107_",
  "_34108_", "_34109_", "_34110_", "_34111_", "_34112_", "_34113_", "_34114_", "_34115_",
  "_34116_", "_34117_", "_34118_", "_34119_", "_34120_", "_34121_", "_34122_", "_34123_",
  "_34124_", "_34125_", "_34126_", "_34127_", "_34128_", "_34129_", "_34130_", "_34131_",
  "_34132_", "_34133_", "_34134_", "_34135_", "_34136_", "_34137_", "_34138_", "_34139_",
  "_34140_", "_34141_", "_34142_", "_34143_", "_34144_", "_34145_", "_34146_", "_34147_",
  "_34148_", "_34149_", "_34150_", "_34151_", "_34152_", "_34153_", "_34154_", "_34155_",
  "_34156_", "_34157_", "_34158_", "_34159_", "_34160_", "_34161_", "_34162_", "_34163_",
  "_34164_", "_34165_", "_34166_", "_34169_", "_34170_", "_34171_", "_34172_", "_34173_",
  "_34174_", "_34175_", "_34176_", "_34177_", "_34178_", "_34179_", "_34180_", "_34181_",
  "_34182_", "_34183_", "_34184_", "_34185_", "_34186_", "_34187_", "_34188_", "_34189_",
  "_34190_", "_34191_", "_34192_", "_34193_", "_34194_", "_34195_", "_34196_", "_34199_",
  "_34200_", "_34201_", "_34202_", "_34203_", "_34204_", "_34205_", "_34206_", "_34207_",
  "_34208_", "_34209_", "_34210_", "_34211_", "_34212_", "_34213_", "_34214_", "_34215_",
  "_34216_", "_34217_", "_34218_", "_34219_", "_34220_", "_34221_", "_34222_", "_34223_",
  "_34224_", "_34225_", "_34226_", "_34227_", "_34228_", "_34229_", "_34230_", "_34231_",
  "_34232_", "_34233_", "_34234_", "_37685_", "_37690_", "_37691_", "_37694_", "_37697_",
  "_37700_", "_37701_", "_37702_", "_37708_", "_37709_", "_37713_", "_37717_", "_37718_",
  "_37719_", "_37723_", "_37724_", "_37725_", "_37779_", "_37780_", "_37782_", "_37788_",
  "_37790_", "rebuffer1642", "rebuffer1644", "rebuffer1880", "rebuffer1881", "rebuffer1882",
  "rebuffer1883", "rebuffer1884", "rebuffer1886", "rebuffer3325", "rebuffer5568", "rebuffer5569",
  "remap6342", "remap6343", "remap6344", "remap6345", "remap6347", "remap6348", "remap6349",
  "remap6352", "remap6359", "remap6360", "remap6361", "remap6379", "remap6380", "remap6391",
  "remap6393",
  "u_regs.clear_location_e*", "u_regs.clear_map_e*", "u_regs.clear_port_class_e*", "u_regs.clear_profile_e*", "u_regs.clear_range_e*", "u_regs.error_lane_e*", "u_regs.error_source_e*", "u_regs.error_table_e*", "u_regs.error_word_e*", "u_regs.location_lane*", "u_regs.location_source*", "u_regs.location_table*", "u_regs.location_valid*", "u_regs.location_valid_b*", "u_regs.location_word*", "u_regs.lookup_error_e*", "u_regs.map_read_bad_e*", "u_regs.port_class_read_bad_e*", "u_regs.profile_read_bad_e*", "u_regs.range_read_bad_e*", "u_regs.range_word_e*", "u_regs.read_index_b*", "u_regs.read_map_e*", "u_regs.read_port_class_e*", "u_regs.read_profile_e*", "u_regs.read_range_e*", "u_shared.class2*", "u_shared.class3*", "u_shared.port2*", "u_shared.port3*", "u_shared.range_bad3*",
]
reason = "the ECO sweeps the old cones of the register read word's changed bits and of the read data, and clocks the error location's new registers from the nearest leaves"

# Goals of the ECO, set from the patch's synthesis: 98 registers and 479
# cells of new logic, with up to half as many again for repair; no cell of
# the release moved or resized; the 251 cells of the old cones removed; and
# nets rerouted within three times the 1,319 nets whose pins the patch
# changes, and whose wires the ECO takes off, since the router also moves
# wires beside them
[[goal]]
figure = "cells_added"
max = 870

[[goal]]
figure = "cells_removed"
max = 251

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3957
