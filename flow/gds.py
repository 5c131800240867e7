import os
import sys

import pya

design = "inbound_tx"
flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.path.join(flow_dir, "8_final.def")
gds_file = os.path.join(flow_dir, "8_final.gds")

# reader set-up
# LEF paths are given whole, because the technology file counts relative
# ones from the DEF's folder and loses every via when they miss.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.read_lef_with_def = False
sram_dir = os.path.join(kit_dir, "sg13g2_sram")
with open(def_file) as stream:
    text = stream.read()
srams = sorted({word for word in text.split() if word.startswith("RM_IHPSG13_")})
config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell layouts from the kit
# Each kit file is read into a layout of its own, and only the cell that the
# design uses is copied across, so sub-cells that two memories name alike
# never merge.
sources = {os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"): None}
for name in srams:
    sources[os.path.join(sram_dir, "gds", name + ".gds")] = None
for path in sources:
    source = pya.Layout()
    source.read(path)
    sources[path] = source

masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
missing = []
for cell in masters:
    found = [source.cell(cell.name) for source in sources.values() if source.has_cell(cell.name)]
    if not found:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(found[0])
if missing:
    print("ERROR: no layout for " + ", ".join(missing))
    sys.exit(1)

# top cell and what it calls, without the LEF's leftovers
# Some memory leaf cells are empty in the kit's own files, so only the
# design's masters are held to having a layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
names = {cell.name for cell in masters}
empty = [cell.name for cell in result.each_cell() if cell.name in names and cell.is_empty()]
if empty:
    print("ERROR: empty cells " + ", ".join(empty[:10]))
    sys.exit(1)
result.write(gds_file)
print("wrote %s with %d cells from %d masters" % (gds_file, result.cells(), len(masters)))
