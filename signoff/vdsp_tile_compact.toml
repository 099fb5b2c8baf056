include = ["signoff/vdsp_tile_compact.limits.toml", "signoff/vdsp_tile_compact.bumps.toml", "signoff/vdsp_tile.common.toml"]
design = "design_compact.json"

# the derivative's own layout, in its own outline; another build folder is named with -D build=... and
# the A0 layout whose ports it keeps with -D a0=...
[vars]
build = "build/vdsp_tile_compact"
a0 = "build/vdsp_tile"

[files]
synth = "$build/synth/vdsp_tile.v"
def = "$build/7_route.def"
gds = "$build/vdsp_tile.gds"

[[macro]]
name = "fakeram7_256x32"

# modes, func with the base clock and the budgets of abutted stream edges
[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]

# the derivative has the A0 ports, names and directions; its outline and pins are its own
[frozen]
start = "$a0/7_route.def"
keep = ["ports"]
reason = "the compact derivative serves the same SoC interfaces as A0, in an outline and pin plan of its own"
