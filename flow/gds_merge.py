"""Merge the final DEF with the cell layouts into one GDS (klayout -zz -r, with -rd def, lyt, cells, out)."""
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
library = pya.Layout()
for path in cells.split():
    library.read(path)

# Replace each standard-cell abstract from LEF by its layout. The SRAM macros ship no layout and
# keep their LEF view, and the via cells come from the DEF itself.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if "_ASAP7_" in cell.name:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    raise SystemExit("no layout for cells: " + " ".join(sorted(set(missing))))

layout.write(out)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")
