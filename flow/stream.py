"""GDS of the final DEF, with the cell layouts merged in (klayout Python)."""

import os
import sys

import klayout.db as db

build = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for master in ("fakeram_256x64", "fakeregfile_128x64"):
    lefs.append(os.path.join(platform, "lef", f"{master}.lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.top_cell()

# Cell layouts replace the abstracts of the same name
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# The fake macros have no layout and keep their abstracts.
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)[:10]))

layout.write(os.path.join(build, "6_final.gds"))
print(f"wrote {os.path.join(build, '6_final.gds')} with top cell {top.name}")
