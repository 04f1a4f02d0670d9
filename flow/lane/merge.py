import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# LEF paths are absolute, because the reader takes relative ones from the DEF's folder
# and would drop the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(stdcell, "lef", "sg13g2_tech.lef"), os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, "lef", name + ".lef") for name in memories
]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell and SRAM layouts take the place of their LEF outlines
sources = [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", name + ".gds") for name in memories]
replaced = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name not in replaced
           and not layout.cell(index).name.startswith("VIA") and "via" not in layout.cell(index).name.lower()]
print("merged %d cells; without a layout: %s" % (len(replaced), " ".join(sorted(missing)) or "none"))

# no time stamps, so that a rebuilt layout gives the same file
top.name = "tracker_lane"
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
if missing:
    sys.exit(1)
