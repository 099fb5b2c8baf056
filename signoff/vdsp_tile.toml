include = ["signoff/vdsp_tile.limits.toml", "signoff/vdsp_tile.bumps.toml"]
design = "design.json"

[files]
synth = "build/vdsp_tile/synth/vdsp_tile.v"
def = "build/vdsp_tile/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and the RTL ties the scan outputs low"

[[macro]]
name = "fakeram7_256x32"
