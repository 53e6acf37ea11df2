# KLayout sets gds_in, gds_out, macros and, where given, layers and threads from its -rd options.
import fnmatch
import multiprocessing
import time

import klayout.db as db

# FILL RULES
# Widths, spaces and density limits come from the SG13G2 layout rules, sections
# Activ:filler, GatPoly:filler, Metal(n):filler, TopMetal1:filler and
# TopMetal2:filler. Every fill shape is drawn on datatype 22 of its layer.
FILL = 22
NOFILL = 23
NO_METAL_FILL = (160, 0)

# Tiles are (width, height) and are tried largest first. Bars fill the channels
# between wires that a square of the same area does not fit.
SQUARES = [(4.0, 4.0), (2.0, 2.0), (1.0, 1.0)]
BARS = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]
PLATES = [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]

# Front-end keep-outs are (layer, datatype, space).
FRONT = {
    "Activ": dict(layer=1, tiles=SQUARES, space=0.42, gap=1.0,
                  keep=[(1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0),
                        (26, 0, 1.0), (46, 21, 1.5), (1, NOFILL, 0.0)]),
    "GatPoly": dict(layer=5, tiles=SQUARES, space=0.8, gap=0.8,
                    keep=[(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1),
                          (28, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (26, 0, 1.1), (46, 21, 1.5),
                          (5, NOFILL, 0.0)]),
}
METAL = {
    "Metal1": dict(layer=8, tiles=BARS, space=0.42),
    "Metal2": dict(layer=10, tiles=BARS, space=0.42),
    "Metal3": dict(layer=30, tiles=BARS, space=0.42),
    "Metal4": dict(layer=50, tiles=BARS, space=0.42),
    "Metal5": dict(layer=67, tiles=BARS, space=0.42),
    "TopMetal1": dict(layer=126, tiles=PLATES, space=3.0),
    "TopMetal2": dict(layer=134, tiles=PLATES, space=3.0),
}

# Metal fill is drawn with the widest gap that still reaches the target, to
# stay well below the global maximum of 60% (70% on the top metals). Where even
# the closest array misses it, that array is kept.
METAL_GAPS = [0.42, 0.7, 1.0, 1.4, 1.8, 2.4, 3.0]
METAL_TARGET = 0.42
TOP_METAL_GAPS = [3.0, 4.0, 5.0, 7.0, 9.0]
TOP_METAL_TARGET = 0.32
WINDOW = 100.0

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
chosen = layers.split() if "layers" in globals() else list(FRONT) + list(METAL)
macro_patterns = macros.split() if "macros" in globals() else []
workers = int(threads) if "threads" in globals() else 4
pending = []


def um(value):
    return int(round(value / dbu))


def index_of(layer, datatype):
    return layout.find_layer(layer, datatype)


def own_shapes(layer, datatype):
    index = index_of(layer, datatype)
    if index is None:
        return db.Region()
    found = top.begin_shapes_rec(index)
    for name in macro_names:
        found.unselect_cells(name)
    region = db.Region(found)
    region.merge()
    return region


def draws(cell, layer):
    index = index_of(layer, 0)
    return index is not None and not cell.bbox(index).empty()


macro_area = {}


def design_area(layer):
    # Macros are counted once per master and not flattened at every instance.
    own = own_shapes(layer, 0) + own_shapes(layer, FILL)
    own.merge()
    total = (own - macro_outlines(layer)).area()
    for instance in macro_instances:
        cell = instance.cell
        if (cell.name, layer) not in macro_area:
            inner = db.Region()
            for datatype in (0, FILL):
                index = index_of(layer, datatype)
                if index is not None:
                    inner += db.Region(cell.begin_shapes_rec(index))
            inner.merge()
            macro_area[(cell.name, layer)] = inner.area()
        total += macro_area[(cell.name, layer)]
    return total / area


def macro_outlines(layer):
    region = db.Region()
    for instance in macro_instances:
        if draws(instance.cell, layer):
            region.insert(instance.bbox())
    return region


def fill_window(region, name, layer, tiles, space, gap):
    # A tile's footprint holds half the fill space round it, so footprints that
    # lie inside the region keep every space. Each size is placed in several
    # shifted arrays to reach into narrow channels, and a margin round placed
    # footprints of half the extra gap keeps later tiles out of an array's gaps.
    placed = db.Region()
    left = region
    half = um(space / 2)
    margin = um((gap - space) / 2)
    index = layout.layer(layer, FILL)
    for width, height in tiles:
        if left.is_empty():
            break
        tile = layout.create_cell(f"fill_{name}")
        tile.shapes(index).insert(db.Box(0, 0, um(width), um(height)))
        holder = layout.create_cell(f"fill_{name}_holder")
        footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
        holder.fill_region_multi(left, tile.cell_index(), footprint, db.Vector(um(width + gap), 0),
                                 db.Vector(0, um(height + gap)), db.Vector(margin, margin))
        holder.flatten(False)
        tiles_placed = db.Region(holder.shapes(index))
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())
        placed += tiles_placed
        left = left - tiles_placed.sized(half + margin)
    return placed


def windows(region):
    # Windows keep each search small. Footprints stay inside their window, so
    # tiles of neighbouring windows keep the fill space too.
    parts = []
    frame = boundary.bbox()
    step = um(WINDOW)
    for left in range(frame.left, frame.right, step):
        for bottom in range(frame.bottom, frame.top, step):
            window = db.Box(left, bottom, min(left + step, frame.right), min(bottom + step, frame.top))
            part = region & db.Region(window)
            if not part.is_empty():
                parts.append(part)
    return parts


def fill_part(job):
    number, name, layer, tiles, space, gap = job
    placed = fill_window(pending[number], name, layer, tiles, space, gap)
    return [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in placed.each())]


def fill(parts, name, layer, tiles, space, gap):
    # Windows are filled by forked workers, which see the layout as it stands.
    global pending
    pending = parts
    jobs = [(number, name, layer, tiles, space, gap) for number in range(len(parts))]
    placed = db.Region()
    if workers <= 1:
        for part in parts:
            placed += fill_window(part, name, layer, tiles, space, gap)
        return placed
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        for boxes in pool.imap_unordered(fill_part, jobs):
            for box in boxes:
                placed.insert(db.Box(*box))
    return placed


# DESIGN AND MACROS
boundary_index = index_of(189, 4)
if boundary_index is not None and not top.shapes(boundary_index).is_empty():
    boundary = db.Region(top.shapes(boundary_index))
else:
    boundary = db.Region(top.bbox())
boundary.merge()
area = boundary.area()
origin = boundary.bbox().p1

outlines = db.Region()
macro_instances = []
for instance in top.each_inst():
    outlines.insert(instance.bbox())
    if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in macro_patterns):
        macro_instances.append(instance)
outlines.merge()
macro_names = sorted({instance.cell.name for instance in macro_instances})
size = boundary.bbox()
print(f"fill.py: {top.name} {size.width() * dbu:.2f} x {size.height() * dbu:.2f} um, "
      f"macros: {' '.join(macro_names) or 'none'}")
report = []

# FRONT-END FILL
# No device layer may lie over a cell, so every instance outline is a keep-out.
# An outline holds every shape of its cell, so sizing it by the largest space
# covers the shapes inside.
front_fill = db.Region()
for name, rule in FRONT.items():
    if name not in chosen:
        continue
    start = time.time()
    half = rule["space"] / 2
    largest = max(space for _, _, space in rule["keep"])
    keep = outlines.sized(um(largest - half))
    for layer, datatype, space in rule["keep"]:
        index = index_of(layer, datatype)
        if index is not None and not top.shapes(index).is_empty():
            keep += db.Region(top.shapes(index)).sized(um(max(space - half, 0)))
    if name == "GatPoly":
        keep += front_fill.sized(um(1.1 - half))
    region = boundary.sized(-um(largest - half)) - keep
    before = design_area(rule["layer"])
    placed = fill(windows(region), name, rule["layer"], rule["tiles"], rule["space"], rule["gap"])
    top.shapes(layout.layer(rule["layer"], FILL)).insert(placed)
    front_fill += placed
    report.append((name, before, before + placed.area() / area, placed.count(), rule["gap"], time.time() - start))

# METAL FILL
# Macros are kept out by their outline on every layer that they draw, so their
# own shapes are never searched, and the fill of a level stays clear of the
# fill inside its hardened blocks.
for name, rule in METAL.items():
    if name not in chosen:
        continue
    start = time.time()
    layer, space = rule["layer"], rule["space"]
    half = space / 2
    keep = own_shapes(layer, 0) + own_shapes(layer, 2) + own_shapes(layer, NOFILL)
    keep += own_shapes(*NO_METAL_FILL) + macro_outlines(layer)
    region = boundary.sized(-um(space - half)) - keep.sized(um(space - half))
    before = design_area(layer)
    top_metal = name.startswith("Top")
    target = TOP_METAL_TARGET if top_metal else METAL_TARGET
    gaps = TOP_METAL_GAPS if top_metal else METAL_GAPS
    parts = windows(region)
    trials = {}

    def reaches(choice):
        if choice not in trials:
            trials[choice] = fill(parts, name, layer, rule["tiles"], space, gaps[choice])
        return before + trials[choice].area() / area >= target

    best, limit = 0, 0
    if reaches(best):
        limit = len(gaps) - 1
        while best < limit:
            middle = (best + limit + 1) // 2
            if reaches(middle):
                best = middle
            else:
                limit = middle - 1
    placed = trials[best]
    gap = gaps[best]
    after = before + placed.area() / area
    top.shapes(layout.layer(layer, FILL)).insert(placed)
    report.append((name, before, after, placed.count(), gap, time.time() - start))

# REPORT
print(f"{'layer':<10} {'before':>7} {'after':>7} {'shapes':>9} {'gap':>5} {'seconds':>8}")
for name, before, after, count, gap, seconds in report:
    print(f"{name:<10} {before * 100:6.2f}% {after * 100:6.2f}% {count:9d} {gap:5.2f} {seconds:8.1f}")

# No timestamps, so that one layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"fill.py: wrote {gds_out}")
