#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

RAILS = ('VDD', 'VSS')
ESTIMATE = 'an estimate because the SRAMs\' power rests on their typical-only models'

DROP_TEXT = re.compile(r'^(?P<pct>[0-9.eE+-]+) % \([^)]*\), (?P<mv>[0-9.eE+-]+) mV at (?P<where>\S+) '
                       r'\((?P<x>[0-9.eE+-]+), (?P<y>[0-9.eE+-]+)\)$')
POWER_TEXT = re.compile(r'^[0-9.]+ mW on (?P<context>.+)$')
FEEDS_NOTE = re.compile(r'\b(?P<rail>\w+) at the (?P<count>\d+) points\b')
SCALE = re.compile(r'^\s*ir_drop_pct\s*\*\s*(?P<factor>[0-9.]+)\s*$')
LOG_FIGURES = {
    'supply_v': re.compile(r'^Supply voltage\s*:\s*(\S+) V$', re.M),
    'average_v': re.compile(r'^Average IR drop\s*:\s*(\S+) V$', re.M),
    'worst_v': re.compile(r'^Worstcase IR drop\s*:\s*(\S+) V$', re.M),
}


class ReportError(Exception):
    pass


def number(text, source):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ReportError(f'{source}: cannot read {text!r} as a number') from None


def read_json(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path}: missing')
    try:
        with open(path) as file:
            return json.load(file)
    except json.JSONDecodeError as error:
        raise ReportError(f'{path}: {error}') from None


def field(data, path, keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise ReportError(f'{path}: no {".".join(keys)}')
        data = data[key]
    return data


def peak_factor(path):
    """The factor by which the limits file scales ir_drop_pct to the peak."""
    if not os.path.isfile(path):
        raise ReportError(f'{path}: missing')
    try:
        with open(path, 'rb') as file:
            limits = tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f'{path}: {error}') from None
    for goal in limits.get('goal', []):
        if goal.get('figure') == 'ir_drop_at_peak_pct':
            match = SCALE.match(str(goal.get('value', '')))
            if not match:
                raise ReportError(f'{path}: cannot read the value {goal.get("value")!r} of ir_drop_at_peak_pct')
            return number(match['factor'], path), goal['value']
    raise ReportError(f'{path}: no goal ir_drop_at_peak_pct')


def read_log(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path}: missing')
    with open(path) as file:
        text = file.read()
    figures = {}
    for name, pattern in LOG_FIGURES.items():
        match = pattern.search(text)
        if not match:
            raise ReportError(f'{path}: no {name}')
        figures[name] = number(match[1], path)
    return figures


def read_run(folder, limits, label=None):
    path = os.path.join(folder, 'report.json')
    report = read_json(path)
    ir = field(report, path, ['checks', 'ir'])
    power = field(report, path, ['checks', 'power'])
    design = field(report, path, ['name'])
    run = {
        'label': label or design,
        'folder': folder,
        'design': design,
        'status': field(ir, path, ['status']),
        'power_mw': number(field(report, path, ['figures', 'power_mw']), f'{path}: power_mw'),
        'notes': list(power.get('notes', [])) + list(field(ir, path, ['notes'])),
        'limits': limits,
    }
    run['factor'], run['scaling'] = peak_factor(limits)

    totals = [item.get('text') for item in field(power, path, ['items']) if item.get('name') == 'total']
    match = POWER_TEXT.match(totals[0] or '') if totals else None
    if not match:
        raise ReportError(f'{path}: cannot read the power total {totals}')
    run['power_context'] = match['context']

    feeds = {}
    for note in field(ir, path, ['notes']):
        for match in FEEDS_NOTE.finditer(note):
            feeds[match['rail']] = int(match['count'])

    items = {item.get('name'): item.get('text') for item in field(ir, path, ['items'])}
    run['rails'] = {}
    for rail in RAILS:
        text = items.get(f'drop/{rail}')
        match = DROP_TEXT.match(text or '')
        if not match:
            raise ReportError(f'{path}: cannot read drop/{rail} {text!r}')
        if rail not in feeds:
            raise ReportError(f'{path}: no feed points of {rail} in the notes of ir')
        log = read_log(os.path.join(folder, 'ir', f'{rail}.log'))
        run['rails'][rail] = {
            'pct': number(match['pct'], f'{path}: drop/{rail}'),
            'mv': log['worst_v'] * 1000,
            'average_mv': log['average_v'] * 1000,
            'supply_v': log['supply_v'],
            'where': match['where'],
            'x': number(match['x'], f'{path}: drop/{rail}'),
            'y': number(match['y'], f'{path}: drop/{rail}'),
            'feeds': feeds[rail],
        }
    run['supply_v'] = max(rail['supply_v'] for rail in run['rails'].values())
    return run


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, '  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def run_report(run):
    factor = run['factor']
    rows = []
    for rail, drop in run['rails'].items():
        rows.append([rail, drop['feeds'], f'{drop["pct"]:.3f}', f'{drop["mv"]:.2f}', f'{drop["pct"] * factor:.3f}',
                     f'{drop["mv"] * factor:.2f}', f'{drop["average_mv"]:.2f}',
                     f'{drop["where"]} ({drop["x"]:g}, {drop["y"]:g})'])
    header = ['Rail', 'Feed points', 'Drop %', 'Drop mV', f'x{factor:g} %', f'x{factor:g} mV', 'Mean mV',
              'Worst at, x y in um']
    placement = f' at {run["label"]}' if run['label'] != run['design'] else ''
    lines = [
        f'Supply drop of {run["design"]}{placement}, {ESTIMATE}',
        '',
        f'Sign-off run   {run["folder"]} (its ir check: {run["status"]})',
        f'Power          {run["power_mw"]:.2f} mW on {run["power_context"]}',
        f'Supply         {run["supply_v"]:g} V',
        f'Peak power     {run["power_mw"] * factor:.2f} mW, with the drop scaled as {run["scaling"]} in {run["limits"]}',
        '',
        table(header, rows),
        '',
        'Notes of the run:',
    ]
    lines += [f'- {note}' for note in run['notes']]
    return '\n'.join(lines) + '\n'


def summary(runs):
    factors = {run['factor'] for run in runs}
    rows = []
    for run in runs:
        worst = max(RAILS, key=lambda rail: run['rails'][rail]['pct'])
        drop = run['rails'][worst]
        rows.append([run['label'], f'{run["power_mw"]:.2f}',
                     '/'.join(str(run['rails'][rail]['feeds']) for rail in RAILS),
                     *[f'{run["rails"][rail]["pct"]:.3f}' for rail in RAILS],
                     *[f'{run["rails"][rail]["pct"] * run["factor"]:.3f}' for rail in RAILS],
                     f'{drop["mv"] * run["factor"]:.2f}',
                     f'{worst} {drop["where"]} ({drop["x"]:g}, {drop["y"]:g})', run['status']])
    scale = '/'.join(f'x{factor:g}' for factor in sorted(factors))
    header = ['Run', 'Power mW', 'Feeds VDD/VSS', 'VDD %', 'VSS %', f'VDD % {scale}', f'VSS % {scale}',
              f'Worst mV {scale}', 'Worst at, x y in um', 'Sign-off ir']
    return (f'Supply drop at every lane placement and at the top, {ESTIMATE}\n\n'
            + table(header, rows) + '\n\n'
            + 'Each place is given in its own run\'s layout, the lane\'s for a placement.\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lane-runs', nargs='+', required=True, help='the lane\'s runs, one folder a placement')
    parser.add_argument('--lane-limits', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--top-limits', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        runs = [read_run(folder, args.lane_limits, os.path.basename(os.path.normpath(folder)))
                for folder in args.lane_runs]
        runs.append(read_run(args.top_run, args.top_limits))
    except ReportError as error:
        print(f'FAIL {error}')
        return 1

    os.makedirs(args.out, exist_ok=True)
    for run in runs:
        with open(os.path.join(args.out, f'{run["label"]}.txt'), 'w') as file:
            file.write(run_report(run))
    text = summary(runs)
    with open(os.path.join(args.out, 'summary.txt'), 'w') as file:
        file.write(text)
    print(text, end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
