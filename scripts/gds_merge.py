#!/usr/bin/env python3
"""GDS merge of a routed Nakuru-HCS DEF."""
import os
import re
import sys

import klayout.db as db

SRAMS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64")

if len(sys.argv) != 3:
    sys.exit("usage: gds_merge.py ROUTED.def OUT.gds")
def_path, gds_path = (os.path.abspath(arg) for arg in sys.argv[1:])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

# Read the DEF with the kit's layer map and every LEF by absolute path
# The technology file names its LEFs relative to the DEF's folder, and a DEF read elsewhere silently loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, f"lef/{sram}.lef") for sram in SRAMS]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds_merge: reading {def_path}", flush=True)
layout.read(def_path, options)
top = layout.top_cell()

# Replace each standard cell's abstract with its drawn layout
library = db.Layout()
for vt in ("R", "L", "SL"):
    library.read(os.path.join(platform, f"gds/asap7sc7p5t_28_{vt}_220121a.gds"))
drawn = {cell.name: cell for cell in library.each_cell()}
# Stop on any placed master that is neither drawn nor an SRAM
text = open(def_path).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
unknown = sorted(masters - set(drawn) - set(SRAMS))
if unknown:
    print(f"gds_merge: FAIL {len(unknown)} placed masters have no layout: {', '.join(unknown[:10])}")
    sys.exit(1)

replaced = 0
for cell in list(layout.each_cell()):
    if cell.name in masters and cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
if replaced != len(masters - set(SRAMS)):
    print(f"gds_merge: FAIL {replaced} of {len(masters - set(SRAMS))} placed cell masters replaced by their layout")
    sys.exit(1)
print(f"gds_merge: {replaced} cell masters drawn from the kit, SRAMs kept as their LEF views")

layout.write(gds_path)
print(f"gds_merge: wrote {gds_path}, top cell {top.name}")
