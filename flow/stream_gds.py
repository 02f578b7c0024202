# ============================================================================
# stream_gds.py
# GDS of the routed DEF with the cell layouts merged
# ============================================================================
# Run as: klayout -zz -r stream_gds.py -rd platform=DIR -rd def_file=FILE -rd gds_file=FILE

import glob
import os

import pya

design = "dunedin_vxp"

# ----------------------------------------------------------------------------
# Layers and LEF views
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. The LEF files
# are therefore given here with their full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
print(f"read {def_file}: {layout.cells()} cells")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF placed takes its layout from the kit's GDS. The
# SRAMs have none and keep their LEF pins.
replaced = set()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if not layout.has_cell(source.name) or source.name in replaced:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

missing = [cell.name for cell in layout.each_cell()
           if "_ASAP7_75t_" in cell.name and cell.name not in replaced]
if missing:
    raise RuntimeError(f"no layout for cells: {' '.join(sorted(missing)[:20])}")

# Only the design stays a top cell.
for cell_index in list(layout.each_top_cell()):
    if layout.cell(cell_index).name != design:
        layout.delete_cell_rec(cell_index)

layout.write(gds_file)
print(f"wrote {gds_file}: {len(replaced)} cell layouts merged")
