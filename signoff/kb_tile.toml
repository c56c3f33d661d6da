include = "signoff/kb_tile.limits.toml"
design = "designs/kb_tile.json"
patience = 3

[files]
synth = "build/kb_tile/synth.v"
def = "build/kb_tile/final.def"
gds = "build/kb_tile/final.gds"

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
