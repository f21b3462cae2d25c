# GDS stream of the routed block
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x64",
          "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]

# Read the DEF with the kit's technology and layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
layout = pya.Layout()
print("stream: reading %s" % def_file)
layout.read(def_file, options)

# Stop if the DEF's vias were lost, which the reader only warns about when it misses a LEF
top = layout.cell(os.environ.get("DESIGN_TOP", "replica_subtractor"))
vias = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
if vias == 0:
    raise SystemExit("stream: no vias in %s" % def_file)
print("stream: %d vias" % vias)

# Replace the cells' abstracts with the kit's GDS
# The macros ship no GDS, so they keep their LEF abstracts.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt), cell_options)

# Keep only the top and what it uses
for cell in list(layout.top_cells()):
    if cell.name != os.environ.get("DESIGN_TOP", "replica_subtractor"):
        cell.prune_cell()

print("stream: writing %s" % gds_file)
layout.write(gds_file)
