include = ["signoff/vdsp_tile.limits.toml", "signoff/vdsp_tile.bumps.toml", "signoff/vdsp_tile.common.toml"]
design = "design.json"

# the layout under judgement; another build folder is named with -D build=...
[vars]
build = "build/vdsp_tile"

[files]
synth = "$build/synth/vdsp_tile.v"
def = "$build/7_route.def"
gds = "$build/vdsp_tile.gds"

[[macro]]
name = "fakeram7_256x32"

# modes, func with the base grade's clock and budgets
[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]
