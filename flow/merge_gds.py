# GDS merge
#
# klayout -zz -rd def_file=DEF -rd out=GDS -rd tech_file=LYT -rd lefs="LEF ..." -rd gds="GDS ..." -r flow/merge_gds.py

import klayout.db as db

# Read the platform's layer map and the LEF views
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Take every cell from its GDS
# Cells that no GDS holds, the SRAMs, stay empty, as the kit ships them.
libraries = []
for path in gds.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"merge: {path}, {library.cells()} cells")
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Stream the routed design
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that every placed cell has a layout, the SRAMs aside
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
print(f"merge: empty cells {', '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit(f"merge: no GDS for {', '.join(unexpected)}")

# Write without timestamps, so that the same layout gives the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"merge: wrote {out}, top cell {top.name}")
