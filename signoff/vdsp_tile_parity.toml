include = ["signoff/vdsp_tile_parity.limits.toml", "signoff/vdsp_tile.bumps.toml", "signoff/vdsp_tile.common.toml"]
design = "design_parity.json"

# the derivative's own layout, in the A0 outline; another build folder is named with -D build=... and the
# A0 layout that gives the outline with -D a0=...
[vars]
build = "build/vdsp_tile_parity"
a0 = "build/vdsp_tile"

[files]
synth = "$build/synth/vdsp_tile.v"
def = "$build/7_route.def"
gds = "$build/vdsp_tile.gds"

[[macro]]
name = "fakeram7_256x34"

# the A0 layout that the frozen table compares against names the 256x32 SRAM, whose views must be read
[[macro]]
name = "fakeram7_256x32"

# modes, func with the base clock and budgets
[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]

# the derivative drops into the A0 slot, so its die, core, pins and their order are those of A0
[frozen]
start = "$a0/7_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the parity derivative replaces A0 in the same slot of the SoC floorplan"
