# ----------------------------------------------------------------------------
# gds.py : stream the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd def=... -rd out=... -rd platform=... -r flow/gds.py
import re
import sys

import pya

top_name = "ammolite_dte"
allow_empty = re.compile(r"^fake")

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options

# The technology's LEF paths are relative to the DEF, so every LEF is named
# here by its full path, or the cells lose their vias with only a warning.
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: no cell {top_name} in {def_file}")
    sys.exit(1)

# Cell views from the LEF give way to the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != final_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

final.write(out_file)
print(f"gds: wrote {out_file} with {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
