# The routed slice's GDS as a cell of the top's merge
import pya

prefix = cell + "_"
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(cell)
if top is None:
    raise SystemExit(f"slice cell: no cell {cell} in {in_file}")

emptied = 0
renamed = 0
# The merge reads the kit's GDS once for both levels, so the kit's cells stay empty here; a second copy of their
# shapes would double them. The slice's own cells (its vias) take its name as a prefix, so that none of them merges
# with a cell of the same name in the top.
for index in range(layout.cells()):
    other = layout.cell(index)
    if other is None or other.cell_index() == top.cell_index():
        continue
    if "_ASAP7_75t_" in other.name:
        other.clear()
        emptied += 1
    elif not other.name.startswith("fakeregfile_"):
        other.name = prefix + other.name
        renamed += 1

layout.write(out_file)
print(f"slice cell: {cell} from {in_file}, {emptied} kit cells left empty, {renamed} own cells renamed")
