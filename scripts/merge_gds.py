# Stream a routed DEF to GDS with the cells' and SRAMs' own layouts, in KLayout:
#   klayout -zz -r scripts/merge_gds.py -rd design=D -rd lefs="A B" -rd layouts="C D" \
#       -rd layer_map=M -rd allow_empty=REGEX -rd output=OUT
import re
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
# LEF paths are given whole, so the result does not depend on the folder of the DEF
config.lef_files = lefs.split()
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The LEF views of the cells stand in until their layouts are read: empty each cell that a
# layout file holds, so that no abstract pin or obstruction remains. Vias stay as drawn.
drawn = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in layouts.split():
    layout.read(path)

empty = [
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not re.fullmatch(allow_empty, layout.cell(index).name)
]
if empty:
    print(f"merge_gds: no layout for {', '.join(sorted(empty))}")
    sys.exit(1)

# Only the design's own hierarchy is written, without the libraries' other cells.
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top.name)
copy.copy_tree(top)
result.write(output)
print(f"merge_gds: wrote {output}, top cell {top.name}, {len(list(copy.each_inst()))} instances")
