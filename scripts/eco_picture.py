#!/usr/bin/env python3
"""Picture of the spine around an ECO's cells: the release's cells in grey,
added cells in red, removed cells in blue where they stood, the wires of the
changed nets in green and the new segments of nets that the router moved
in orange."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
from eco_changes import read_def, segments  # noqa: E402

# Margin around the added cells, in um.
MARGIN_UM = 40


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=800, help='picture width in pixels')
    arguments = parser.parse_args()

    units, start_cells, start_nets = read_def(arguments.start)
    _, eco_cells, eco_nets = read_def(arguments.eco)
    sizes = read_sizes(arguments.lef)
    added = [name for name in eco_cells if name not in start_cells and not eco_cells[name][0].startswith('sg13g2_fill')]
    removed = [name for name in start_cells if name not in eco_cells
               and not start_cells[name][0].startswith('sg13g2_fill')]
    changed = [name for name in eco_nets if name not in start_nets or start_nets[name][0] != eco_nets[name][0]]
    moved = [name for name in eco_nets if name in start_nets and start_nets[name][0] == eco_nets[name][0]
             and start_nets[name][1] != eco_nets[name][1]]
    if not added:
        sys.exit('eco_picture: no added cells')

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('eco')
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(['release', 'added', 'removed', 'changed', 'moved'], start=1)}

    def cell_box(cells, name):
        master, x, y, orient = cells[name]
        width, height = sizes.get(master, (0, 0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return db.Box(x, y, x + int(width * units), y + int(height * units))

    xs = [eco_cells[name][1] for name in added]
    ys = [eco_cells[name][2] for name in added]
    margin = MARGIN_UM * units
    window = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    for name, (master, x, y, _) in eco_cells.items():
        if master.startswith('sg13g2_fill') or name in added:
            continue
        box = cell_box(eco_cells, name)
        if box.overlaps(window):
            top.shapes(layers['release']).insert(box)
    for name in added:
        top.shapes(layers['added']).insert(cell_box(eco_cells, name))
    for name in removed:
        top.shapes(layers['removed']).insert(cell_box(start_cells, name))
    # A moved net shows only the segments that the router laid anew.
    drawn = {name: segments(eco_nets[name][1]) for name in changed}
    for name in moved:
        drawn[name] = set(segments(eco_nets[name][1])) - set(segments(start_nets[name][1]))
    for group, names in (('changed', changed), ('moved', moved)):
        for net in names:
            for _, start, end in drawn[net]:
                box = db.Box(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                box = box.enlarged(units // 4, units // 4)
                if box.overlaps(window):
                    top.shapes(layers[group]).insert(box)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name('eco')
    colors = {'release': 0xc8c8c8, 'added': 0xd01010, 'removed': 0x1030d0, 'changed': 0x10a010, 'moved': 0xff9000}
    for number, (name, color) in enumerate(colors.items(), start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0@{index + 1}'
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if name in ('added', 'changed', 'moved') else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(window.to_dtype(layout.dbu))
    view.max_hier()
    width = arguments.width
    height = int(width * window.height() / window.width())
    view.save_image(arguments.out, width, height)
    print(f'eco_picture: {len(added)} added, {len(removed)} removed, {len(changed)} changed nets, '
          f'{len(moved)} moved nets, window {window.width() / units:.0f} x {window.height() / units:.0f} um')


if __name__ == '__main__':
    main()
