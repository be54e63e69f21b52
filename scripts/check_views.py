#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', re.M)
TIMING_TYPE = re.compile(r'timing_type\s*:\s*(\w+)')
FIRST_VALUE = re.compile(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)')


def read_view(path):
    """Returns {(pin, timing type): first cell_rise value}."""
    text = open(path).read()
    arcs = {}
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        for group in text[start:end].split('timing()')[1:]:
            kind = TIMING_TYPE.search(group)
            value = FIRST_VALUE.search(group)
            if kind and value:
                arcs[(pin, kind.group(1))] = float(value.group(1))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('slow')
    parser.add_argument('typical')
    parser.add_argument('fast')
    parser.add_argument('--min-step', type=float, default=0.05,
                        help='least share by which each corner is faster than the one before')
    args = parser.parse_args()

    names = ('slow', 'typical', 'fast')
    views = {name: read_view(getattr(args, name)) for name in names}
    failures = []
    for name in names:
        if not any(kind == 'rising_edge' for _, kind in views[name]):
            failures.append(f'{name}: no clock-to-output arc')
    if set(views['slow']) != set(views['typical']) or set(views['slow']) != set(views['fast']):
        failures.append('the views have different arcs')

    # OUTPUT ARCS AND INSERTION
    # A view written with several corners loaded takes the slow corner's
    # clock-to-output, which hides hold misses at the top.
    groups = {
        'clock-to-output': lambda key: key[1] == 'rising_edge',
        'clock insertion': lambda key: key[1] == 'max_clock_tree_path',
    }
    for label, wanted in groups.items():
        medians = {}
        for name in names:
            values = [value for key, value in views[name].items() if wanted(key)]
            medians[name] = statistics.median(values) if values else None
        print(f'{label}: ' + ', '.join(
            f'{name} {medians[name]:.1f} ps' if medians[name] is not None else f'{name} none' for name in names))
        if None in medians.values():
            failures.append(f'{label}: missing in a view')
            continue
        for faster, slower in (('typical', 'slow'), ('fast', 'typical')):
            if medians[faster] > (1 - args.min_step) * medians[slower]:
                failures.append(f'{label}: {faster} ({medians[faster]:.1f} ps) is not faster than '
                                f'{slower} ({medians[slower]:.1f} ps)')

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print('views ordered slow, typical, fast')
    return 0


if __name__ == '__main__':
    sys.exit(main())
