include = ["signoff/vdsp_tile.limits.toml", "signoff/vdsp_tile.bumps.toml", "signoff/vdsp_tile.common.toml"]
name = "vdsp_tile-b1"
design = "design_b1.json"

# the A0 layout that the change starts from, and the patched sources that make b1-rtl copies to build/b1/src
[vars]
build = "build/vdsp_tile"

[files]
synth = "build/b1/synth_build/synth/vdsp_tile.v"
def = "$build/b1/8_b1.def"
gds = "$build/b1/vdsp_tile_b1.gds"

[frozen]
start = "$build/7_route.def"
keep = ["placement", "base_layers", "outline", "pins", "ports"]
layers = ["M1"]
reason = "metal-only respin: B1 rewires spare cells of the A0 layout on V1 and above"

# no cell of A0 may be added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram7_256x32"

# modes, func with the base grade's clock and budgets
[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile.shift.sdc"]
