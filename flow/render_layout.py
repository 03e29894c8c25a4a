# ----------------------------------------------------------------------------
# render_layout.py : layout picture from a DEF or GDS
# ----------------------------------------------------------------------------
# Usage: $PYTHON_EXE flow/render_layout.py LAYOUT OUT.png [WIDTH]
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
if "$" in platform:
    platform = "/opt/orfs/flow/platforms/asap7"

# LEF views for a DEF
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeregfile_64x64.lef"]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
height = int(width * outline.height() / max(outline.width(), 1e-3))
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
