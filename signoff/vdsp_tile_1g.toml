include = ["signoff/vdsp_tile_1g.limits.toml", "signoff/vdsp_tile.bumps.toml", "signoff/vdsp_tile.common.toml"]
design = "design_1g.json"

# the grade's own layout, in the A0 outline; another build folder is named with -D build=... and the
# A0 layout that gives the outline with -D a0=...
[vars]
build = "build/vdsp_tile_1g"
a0 = "build/vdsp_tile"

[files]
synth = "$build/synth/vdsp_tile.v"
def = "$build/7_route.def"
gds = "$build/vdsp_tile.gds"

[[macro]]
name = "fakeram7_256x32"

# modes, func with the grade's clock and budgets
[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]

# the grade drops into the A0 slot, so its die, core, pins and their order are those of A0
[frozen]
start = "$a0/7_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade replaces A0 in the same slot of the SoC floorplan"
