# Small dated GDS

import pya

# draw one cell with a Metal1 box, placed twice in the top cell
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dated_top")
child = layout.create_cell("dated_box")
child.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 480, 3780))
for column in range(2):
    top.insert(pya.CellInstArray(child.cell_index(), pya.Trans(column * 960, 0)))

# write with KLayout's default options, which date the library and each structure
layout.write(output)
print(f"dated gds: wrote {output} with {layout.cells()} cells")
