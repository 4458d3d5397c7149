# GDS of a routed level: the DEF's wires, vias and pins over the cells' own layouts.
# Run as: klayout -zz -r flow/common/gds.py -rd def=IN.def -rd gds=OUT.gds -rd lefs=A.lef,B.lef
#         -rd cells=A.gds,B.gds -rd tech=PLATFORM/KLayout/asap7.lyt [-rd allow_empty=REGEX]
import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_layout_files = cells.split(",")
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)

# Every cell that the DEF places has a drawn layout, but for those that allow_empty names: the kit's
# SRAM comes as an abstract alone
allowed = re.compile(globals().get("allow_empty") or r"(?!)")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != layout.top_cell().name and not allowed.fullmatch(cell.name)]
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

layout.write(gds)
print(f"wrote {gds}: top cell {layout.top_cell().name}, {layout.cells()} cells")
