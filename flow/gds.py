# GDS merge

import sys
import pya

# Read the routed DEF with the technology's layer map and the kit's LEFs,
# named by absolute path, since the technology file counts its own paths
# from the DEF's folder.
technology = pya.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform_dir + "/lef/asap7_tech_1x_201209.lef"] + [
    platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (def_file, top.name))

# Replace every standard cell by its drawing from the kit's GDS
cell_names = {layout.cell(index).name for index in top.each_child_cell()}
standard_cells = {name for name in cell_names if "_ASAP7_75t_" in name}
drawn = set()
for flavor in ("L", "R", "SL"):
    library = pya.Layout()
    library.read(platform_dir + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavor)
    for name in standard_cells - drawn:
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        drawn.add(name)
missing = sorted(standard_cells - drawn)
if missing:
    print("gds: no drawing for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)
print("gds: %d standard cells drawn from the kit" % len(drawn))

layout.write(gds_file)
print("gds: wrote %s" % gds_file)
