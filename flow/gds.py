import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
sram_macro = os.environ.get("SRAM_MACRO") or "fakeram7_256x32"

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# the technology file names its LEF relative to the flow's folder, so every LEF is given here in full
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{sram_macro}.lef")]
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every cell but the SRAM has a layout, which has no GDS in the platform and stays a black box
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
for name in empty:
    if name != sram_macro:
        raise SystemExit(f"gds: cell {name} has no layout")

layout.write(gds_file)
print(f"gds: {top.name} written to {gds_file}, {top.child_instances()} instances, black boxes: {', '.join(empty) or 'none'}")
