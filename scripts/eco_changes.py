#!/usr/bin/env python3
"""Size of an ECO from the routed DEFs before and after it.

Cells are compared by name, master and place, fill apart. A net is rerouted
when its wiring differs. A rerouted net whose pins the ECO changed is part of
the change; every other one was moved by the router, and is listed with the
nearest changed net and its distance, which tells why.
"""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
            section):
        components[name] = (master, int(x), int(y), orient)
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for statement in section.split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        name = statement.split()[1]
        body = statement.split('+ ROUTED', 1)
        pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body[0]))
        routing = ' '.join(body[1].split()) if len(body) > 1 else ''
        nets[name] = (pins, routing)
    return units, components, nets


def segments(routing):
    """Wire segments of a net, as pairs of points in DEF units."""
    result = []
    for path in re.split(r'\bNEW\b', routing):
        layer = path.split()[0] if path.split() else ''
        last = None
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', path):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            if last is not None:
                result.append((layer, last, (x, y)))
            else:
                result.append((layer, (x, y), (x, y)))
            last = (x, y)
    return result


def length(routing):
    return sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in segments(routing))


# The die is cut into square tiles, and a net moved by the router is judged
# by the tiles that its changed segments cross.
TILE_UM = 10


def tiles(segment_list, units):
    size = TILE_UM * units
    result = set()
    for _, start, end in segment_list:
        for x in range(min(start[0], end[0]) // size, max(start[0], end[0]) // size + 1):
            for y in range(min(start[1], end[1]) // size, max(start[1], end[1]) // size + 1):
                result.add((x, y))
    return result


def is_fill(master):
    return re.match(r'sg13g2_(fill|decap)_', master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--frozen', help='sign-off [frozen] table to write, with the removed cells as exceptions')
    arguments = parser.parse_args()

    units, start_cells, start_nets = read_def(arguments.start)
    eco_units, eco_cells, eco_nets = read_def(arguments.eco)
    if units != eco_units:
        sys.exit('eco_changes: the DEFs have different units')

    # CELLS
    added = sorted(name for name in eco_cells if name not in start_cells and not is_fill(eco_cells[name][0]))
    removed = sorted(name for name in start_cells if name not in eco_cells and not is_fill(start_cells[name][0]))
    resized = sorted(name for name in eco_cells if name in start_cells and not is_fill(eco_cells[name][0])
                     and eco_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in eco_cells if name in start_cells and not is_fill(eco_cells[name][0])
                   and eco_cells[name][1:] != start_cells[name][1:])
    fill_removed = sum(1 for name in start_cells if name not in eco_cells and is_fill(start_cells[name][0]))
    fill_added = sum(1 for name in eco_cells if name not in start_cells and is_fill(eco_cells[name][0]))

    # NETS
    changed = []
    router = []
    for name, (pins, routing) in eco_nets.items():
        if name not in start_nets:
            changed.append(name)
        elif start_nets[name][0] != pins:
            changed.append(name)
        elif start_nets[name][1] != routing:
            router.append(name)
    gone = [name for name in start_nets if name not in eco_nets]

    def length_um(names, nets):
        return sum(length(nets[name][1]) for name in names) / units

    changed_tiles = {}
    for name in changed:
        for tile in tiles(segments(eco_nets[name][1]), units):
            changed_tiles.setdefault(tile, name)
    with open(arguments.out, 'w') as out:
        out.write('# Written by scripts/eco_changes.py from the routed DEFs of the release and of the ECO.\n')
        out.write(f'cells added {len(added)}\n')
        out.write(f'cells removed {len(removed)}\n')
        out.write(f'cells resized {len(resized)}\n')
        out.write(f'cells moved {len(moved)}\n')
        out.write(f'fill cells removed {fill_removed}, added {fill_added}\n')
        out.write(f'nets changed {len(changed)}, wire {length_um(changed, eco_nets):.1f} um\n')
        out.write(f'nets removed {len(gone)}, wire {length_um(gone, start_nets):.1f} um\n')
        out.write(f'nets moved by the router {len(router)}, wire {length_um(router, start_nets):.1f} um before '
                  f'and {length_um(router, eco_nets):.1f} um after\n')
        farthest = 0
        lines = []
        for name in sorted(router):
            before = set(segments(start_nets[name][1]))
            after = set(segments(eco_nets[name][1]))
            moved_tiles = tiles(before ^ after, units)
            if not moved_tiles:
                paths_before = sorted(' '.join(path.split()) for path in re.split(r'\bNEW\b', start_nets[name][1]))
                paths_after = sorted(' '.join(path.split()) for path in re.split(r'\bNEW\b', eco_nets[name][1]))
                kind = 'in another order' if paths_before == paths_after else 'with other vias or patches'
                lines.append(f'moved {name} same wire segments, written {kind}\n')
                continue
            distance, near = min((max(abs(tile[0] - other[0]), abs(tile[1] - other[1])), changed_tiles[other])
                                 for tile in moved_tiles for other in changed_tiles)
            farthest = max(farthest, distance)
            lines.append(f'moved {name} nearest changed net {near} {distance} tiles\n')
        out.write(f'farthest moved wire from a changed net {farthest} tiles of {TILE_UM} um\n')
        for name in added:
            out.write(f'added {name} {eco_cells[name][0]}\n')
        for name in removed:
            out.write(f'removed {name} {start_cells[name][0]}\n')
        for name in resized:
            out.write(f'resized {name} {start_cells[name][0]} -> {eco_cells[name][0]}\n')
        for name in moved:
            out.write(f'moved cell {name}\n')
        out.writelines(lines)
    if arguments.frozen:
        with open(arguments.frozen, 'w') as out:
            out.write('# Written by scripts/eco_changes.py from the routed DEFs of the release and of the ECO.\n')
            out.write('[frozen]\n')
            out.write(f'start = "{arguments.start}"\n')
            out.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
            out.write('except = [\n')
            for name in removed:
                out.write(f'    "{name}",\n')
            out.write(']\n')
            out.write('reason = "the cells of the release that the change leaves without a load; nothing else of the '
                      'release is removed, moved or resized"\n')
    with open(arguments.out) as summary:
        print(''.join(summary.readlines()[1:10]), end='')


if __name__ == '__main__':
    main()
