# KLayout sets gds_in, parts and gds_out from its -rd options.
import sys

import klayout.db as db

FILL = 22

# Each part is the level's layout with the fill of some layers added. Only its
# fill shapes are copied into the top cell of the layout before fill.
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
for path in parts.split():
    part = db.Layout()
    part.read(path)
    part_top = part.top_cell()
    if part_top.name != top.name:
        sys.stderr.write(f"fill_merge.py: {path} holds {part_top.name}, not {top.name}\n")
        sys.exit(1)
    copied = 0
    for index in part.layer_indexes():
        info = part.get_info(index)
        if info.datatype != FILL:
            continue
        shapes = part_top.shapes(index)
        top.shapes(layout.layer(info.layer, FILL)).insert(shapes)
        copied += shapes.size()
    if copied == 0:
        sys.stderr.write(f"fill_merge.py: no fill shape in {path}\n")
        sys.exit(1)
    print(f"fill_merge.py: {copied} fill shapes from {path}")

# No timestamps, so that one layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"fill_merge.py: wrote {gds_out}")
