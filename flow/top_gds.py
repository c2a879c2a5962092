# Top GDS merge

import os
import sys
import pya

# Read the routed DEF with the technology's layer map and every LEF, named by
# absolute path, since the technology file counts its own paths from the
# DEF's folder.
technology = pya.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform_dir + "/lef/asap7_tech_1x_201209.lef"] + [
    platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")
] + [platform_dir + "/lef/fakeregfile_128x64.lef", os.path.abspath(tile_lef)]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (def_file, top.name))


def replace_cell(name, source_layout):
    source = source_layout.cell(name)
    if source is None:
        return False
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)
    return True


# Replace every standard cell by its drawing from the kit's GDS
cell_names = {layout.cell(index).name for index in top.each_child_cell()}
standard_cells = {name for name in cell_names if "_ASAP7_75t_" in name}
drawn = set()
for flavor in ("L", "R", "SL"):
    library = pya.Layout()
    library.read(platform_dir + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavor)
    for name in sorted(standard_cells - drawn):
        if replace_cell(name, library):
            drawn.add(name)
missing = sorted(standard_cells - drawn)
if missing:
    print("gds: no drawing for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)
print("gds: %d standard cells drawn from the kit" % len(drawn))

# Replace the tile by its own GDS
tile = pya.Layout()
tile.read(tile_gds)
if "rxdsp_tile" not in cell_names or not replace_cell("rxdsp_tile", tile):
    print("gds: no rxdsp_tile in the DEF or in %s" % tile_gds)
    sys.exit(1)
print("gds: rxdsp_tile drawn from %s" % tile_gds)

# The kit has no drawing of the SRAM: its cell stays empty, as in a stock
# block with this macro, and its LEF stands for it in every check.
if "fakeregfile_128x64" not in cell_names:
    print("gds: no fakeregfile_128x64 in the DEF")
    sys.exit(1)
layout.cell("fakeregfile_128x64").clear()
print("gds: fakeregfile_128x64 left empty, the kit has no drawing of it")

layout.write(gds_file)
print("gds: wrote %s" % gds_file)
