import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.abspath(lane_lef),
]
options.lefdef_config.read_lef_with_def = False
# outlines, regions and blockages are for viewing only and have no mask layer
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cell views from the DEF are emptied and filled from the layouts of the kit and the lane
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    lane_gds,
):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# The kit's SRAM layouts place these bit-cell frames empty.
empty_in_kit = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                          r"|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
errors = 0
for cell in result.each_cell():
    if cell.name != top.name and cell.is_empty() and not empty_in_kit.match(cell.name):
        print(f"no layout for cell {cell.name}")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1

save = pya.SaveLayoutOptions()
save.write_context_info = False
result.write(output, save)
print(f"wrote {output}: {result.cells()} cells")
sys.exit(1 if errors else 0)
