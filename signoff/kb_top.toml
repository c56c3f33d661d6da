include = "signoff/kb_top.limits.toml"
design = "designs/kb_top.json"
patience = 4

[files]
synth = "build/kb_top/synth.v"
def = "build/kb_top/final.def"
gds = "build/kb_top/final.gds"

[[macro]]
name = "kb_tile"
lef = "build/kb_tile/abstract/kb_tile.lef"
gds = "build/kb_tile/final.gds"
lib = { slow = "build/kb_tile/abstract/kb_tile_slow.lib", fast = "build/kb_tile/abstract/kb_tile_fast.lib", typical = "build/kb_tile/abstract/kb_tile_typical.lib" }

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
