# KLayout sets def_file, gds_file, lefs, layouts and map from its -rd options.
import sys

import klayout.db as db

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = layouts.split()
lefdef.map_file = map
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = db.Layout()
layout.read(def_file, options)

# A hardened block's layout is not taken from the macro layouts, and its cell
# stays empty. Such a layout is merged by name afterwards. The kit cells that
# it also holds are the same drawings, so they simply replace their copies.
# An empty cell has no extent, so the reader places a turned or mirrored block
# as if it had none. Its instances are moved by the LEF outline first, so that
# the outline's lower-left corner lands on the DEF location.
sizes = {}
for path in lefdef.lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))

for cell in layout.each_cell():
    if not cell.is_empty() or cell.name not in sizes:
        continue
    width, height = sizes[cell.name]
    outline = db.DBox(0, 0, width, height)
    for parent in cell.each_parent_inst():
        inst = parent.child_inst()
        trans = inst.dcplx_trans
        corner = (db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0, 0) * outline).p1
        inst.dcplx_trans = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                                         trans.disp.x - corner.x, trans.disp.y - corner.y)

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts.split():
    probe = db.Layout()
    probe.read(path)
    for top in probe.top_cells():
        target = layout.cell(top.name)
        if target is not None and target.is_empty():
            layout.read(path, merge)

# Every cell that the DEF places must have come with a layout. The SRAMs'
# bit-cell kit cells are drawn inside the SRAM layouts and stay as they are.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        empty.append(cell.name)
if empty:
    sys.stderr.write("gds.py: cells without layout: " + " ".join(sorted(empty)[:20]) + "\n")
    sys.exit(1)

# No timestamps, so that one layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds.py: wrote {gds_file} with {layout.cells()} cells")
