# GDS of the routed block: the DEF with the layouts of the cells and SRAMs in place of their LEF views
# Run as: klayout -zz -rd def_file=FILE -rd gds_file=FILE -r merge_gds.py

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


# The same views as the layout flow: the platform's where it has them, the kit's otherwise.
def macro_view(master, folder, suffix):
    candidate = os.path.join(platform, folder, master + suffix)
    if os.path.exists(candidate):
        return candidate
    return os.path.join(kit, "libs.ref", "sg13g2_sram", folder, master + suffix)


options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [macro_view(master, "lef", ".lef") for master in masters]
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
    [macro_view(master, "gds", ".gds") for master in masters]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed master must have come with a layout of its own.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:10]))

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {top.child_instances()} instances, {layout.cells()} cells")
