import sys

import klayout.db as db

technology_file, def_file, gds_file, lef_files, cell_gds_files = sys.argv[1:6]

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell().name

# cell layouts replace the abstracts read from LEF; the macros keep their abstracts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for file in cell_gds_files.split(","):
    layout.read(file, merge)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"stream: {gds_file} holds {design} and {layout.cells() - 1} cells below it")
