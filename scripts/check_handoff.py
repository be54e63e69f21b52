#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

CORNERS = ('slow', 'typical', 'fast')
MODES = ('func', 'shift')
EDGES = ('west', 'east', 'north', 'south')
SUPPLIES = ('POWER', 'GROUND')
TOLERANCE = 0.0005


def view_files(folder):
    name = os.path.basename(os.path.normpath(folder))
    names = [f'{name}.gds', f'{name}.lef', f'{name}.v', f'{name}.spef', f'{name}.odb', f'{name}.def']
    names += [f'{name}_{corner}.lib' for corner in CORNERS]
    names += [f'{name}_{mode}.sdc' for mode in MODES]
    return name, [os.path.join(folder, file) for file in names]


def read_lef(path):
    """Returns the macro's size and {pin: (use, [(layer, x1, y1, x2, y2)])}."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'SIZE' and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = ['SIGNAL', []]
            elif pin is None:
                continue
            elif words[0] == 'END' and words[1:] == [pin]:
                pin = None
            elif words[0] == 'USE':
                pins[pin][0] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                pins[pin][1].append((layer, *map(float, words[-4:])))
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    return size, pins


def on_edge(rect, edge, width, height):
    _, x1, y1, x2, y2 = rect
    target = {'west': (x1, 0), 'east': (x2, width), 'south': (y1, 0), 'north': (y2, height)}[edge]
    return abs(target[0] - target[1]) < TOLERANCE


def check_lef(path, edges, supply_layer):
    failures = []
    (width, height), pins = read_lef(path)
    signals = supplies = 0
    for pin, (use, rects) in sorted(pins.items()):
        if not rects:
            failures.append(f'{path}: pin {pin} has no shape')
        elif use in SUPPLIES:
            supplies += 1
            layers = sorted({rect[0] for rect in rects})
            if supply_layer and layers != [supply_layer]:
                failures.append(f'{path}: supply pin {pin} on {", ".join(layers)}, not {supply_layer} alone')
        else:
            signals += 1
            if edges and not any(on_edge(rect, edge, width, height) for rect in rects for edge in edges):
                failures.append(f'{path}: pin {pin} lies on none of the {", ".join(edges)} edges')
    if not supplies:
        failures.append(f'{path}: no supply pin')
    print(f'{os.path.basename(path)}: {width} x {height} um, {signals} signal and {supplies} supply pins')
    return failures


def cell_summary(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


def check_gds(path, block_paths):
    import klayout.db

    failures = []
    layout = klayout.db.Layout()
    layout.read(path)
    for block_path in block_paths:
        if not os.path.isfile(block_path):
            failures.append(f'{block_path}: missing')
            continue
        block = klayout.db.Layout()
        block.read(block_path)
        name = block.top_cell().name
        own = cell_summary(block, name)
        found = cell_summary(layout, name)
        placed = layout.cell(name).parent_cells() if found else 0
        print(f'{os.path.basename(path)}: {name} with {found[0] if found else 0} shapes and '
              f'{found[1] if found else 0} instances, against {own[0]} and {own[1]} in {os.path.basename(block_path)}')
        if not found or not placed:
            failures.append(f'{path}: no placed cell {name}')
        elif found != own:
            failures.append(f'{path}: cell {name} differs from {block_path}')
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--pin-edges', nargs='+', choices=EDGES, default=[],
                        help='edges that every signal pin of the abstract must touch one of')
    parser.add_argument('--supply-layer', help='the one layer of the abstract\'s supply pins')
    parser.add_argument('--block-gds', nargs='+', default=[],
                        help='GDS of blocks whose layout the GDS must contain')
    args = parser.parse_args()

    name, files = view_files(args.folder)
    failures = []
    for path in files:
        if not os.path.isfile(path):
            failures.append(f'{path}: missing')
        elif os.path.getsize(path) == 0:
            failures.append(f'{path}: empty')
    print(f'{name}: {len(files) - len(failures)} of {len(files)} views present')

    libraries = [os.path.join(args.folder, f'{name}_{corner}.lib') for corner in CORNERS]
    if all(os.path.isfile(path) for path in libraries):
        order = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), 'check_views.py'),
                                *libraries], capture_output=True, text=True)
        print(order.stdout + order.stderr, end='')
        if order.returncode != 0:
            failures.append('Liberty views not ordered slow, typical, fast')

    lef = os.path.join(args.folder, f'{name}.lef')
    if os.path.isfile(lef):
        failures += check_lef(lef, args.pin_edges, args.supply_layer)

    gds = os.path.join(args.folder, f'{name}.gds')
    if args.block_gds and os.path.isfile(gds):
        failures += check_gds(gds, args.block_gds)

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print(f'{name}: hand-off views complete')
    return 0


if __name__ == '__main__':
    sys.exit(main())
