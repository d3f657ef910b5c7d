# ----------------------------------------------------------------------------
# def2gds.py : GDS of the final layout, cells merged from the kit
# ----------------------------------------------------------------------------

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", os.environ["PLATFORM"])
sram = os.environ["SRAM_MACRO"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", sram + ".lef"),
]

# Cells take their drawn layout from the kit's GDS, by the LEF FOREIGN names.
config.macro_resolution_mode = 0
config.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", sram + ".gds"),
]

layout = pya.Layout()
layout.read(def_file, options)

# Every cell but the top must come from the kit's GDS.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != layout.top_cell().name]
if empty:
    print("def2gds: cells without layout: " + " ".join(sorted(empty)[:20]))

# No time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("def2gds: wrote " + gds_file)
