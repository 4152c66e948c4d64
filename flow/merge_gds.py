import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design_def = os.environ["DEF"]
output = os.environ["OUT"]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

# layout of the DEF, with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# the technology file names its LEF relative to the DEF, which would lose the vias, so every LEF is given in full
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram7_64x256.lef")]
lefs += [os.path.abspath(lef) for lef in block_lefs]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# placed cells lose their LEF shapes
# the SRAMs have no drawing and stay empty, as black boxes
placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.upper().startswith("VIA"):
        continue
    cell.clear()
    placed[cell.name] = cell

# drawings of the blocks, which replace their placeholders and bring the kit's cells inside them along
# the block's own copy of a kit cell overwrites the placeholder of that name, so that each cell has one drawing
drawn = set()
for source in block_gds:
    library = pya.Layout()
    library.read(source)
    drawn |= {cell.name for cell in library.each_cell() if cell.name in placed}
    overwrite = pya.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(source, overwrite)
for cell in [cell for cell in layout.top_cells() if cell.name != top.name]:
    cell.prune_cell()

# drawings of the kit's cells
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        if cell.name in placed and cell.name not in drawn:
            placed[cell.name].copy_tree(cell)
            drawn.add(cell.name)

missing = sorted(name for name in placed if name not in drawn and not name.startswith("fakeram7_"))
if missing:
    print("cells without a drawing: " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(output)
print(f"wrote {output}: {len(drawn)} cells drawn, {len(placed) - len(drawn)} left empty")
