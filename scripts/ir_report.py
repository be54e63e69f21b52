#!/usr/bin/env python3
import argparse
import csv
import json
import math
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
VOLTAGE_HEADER = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
LOG_FIGURES = {
    'supply_v': re.compile(r'^Supply voltage\s*:\s*(\S+) V$', re.M),
    'average_v': re.compile(r'^Average IR drop\s*:\s*(\S+) V$', re.M),
    'worst_v': re.compile(r'^Worstcase IR drop\s*:\s*(\S+) V$', re.M),
}


class ReportError(Exception):
    pass


def number(text, source):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        raise ReportError(f'{source}: cannot read {text!r} as a number')
    return value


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


def read_voltages(path):
    """Each instance's rows of a voltage file, as (voltage, x, y)."""
    if not os.path.isfile(path):
        raise ReportError(f'{path}: missing')
    points = {}
    with open(path, newline='') as file:
        lines = csv.reader(file)
        header = next(lines, None)
        if header is None:
            raise ReportError(f'{path}: empty')
        if header != VOLTAGE_HEADER:
            raise ReportError(f'{path}: unknown header {header}, expected {VOLTAGE_HEADER}')
        for row in lines:
            where = f'{path}:{lines.line_num} ({row[0] if row else "blank"})'
            if len(row) != len(VOLTAGE_HEADER):
                raise ReportError(f'{where}: {len(row)} fields, expected {len(VOLTAGE_HEADER)}')
            instance, _, _, x, y, voltage = row
            # Drop the solver's escapes from names, as the sign-off command does.
            points.setdefault(instance.replace('\\', ''), []).append(
                (number(voltage, where), number(x, where), number(y, where)))
    return points


def stack(lanes, top, limit):
    """The top's drop at each lane added to the lane's own, per rail."""
    labels = [run['label'] for run in lanes]
    stems = {re.sub(r'\d+$', '', label) for label in labels}
    voltages = {}
    for rail in RAILS:
        path = os.path.join(top['folder'], 'ir', f'{rail}.voltage.csv')
        voltages[rail] = read_voltages(path)

        # The top's tie cells are named u_lane_N_M, so a lane must match a whole name.
        strays = sorted(name for name in voltages[rail] if name not in labels
                        and any(re.fullmatch(re.escape(stem) + r'\d+', name) for stem in stems))
        if strays:
            raise ReportError(f'{path}: {", ".join(strays)} in the top but with no lane run')
        missing = [label for label in labels if label not in voltages[rail]]
        if missing:
            raise ReportError(f'{path}: no rows for {", ".join(missing)}')

    rows = []
    for run in lanes:
        if abs(run['supply_v'] - top['supply_v']) > 1e-6:
            raise ReportError(f'{run["folder"]}: supply of {run["supply_v"]:g} V, the top\'s {top["supply_v"]:g} V')
        for rail in RAILS:
            reference = top['rails'][rail]['supply_v']
            drop, x, y = max((abs(voltage - reference), x, y) for voltage, x, y in voltages[rail][run['label']])
            top_pct = 100 * drop / top['supply_v']
            lane_pct = run['rails'][rail]['pct']
            rows.append({
                'label': run['label'], 'rail': rail, 'points': len(voltages[rail][run['label']]),
                'x': x, 'y': y, 'top_mv': drop * 1000, 'top_pct': top_pct, 'lane_pct': lane_pct,
                'sum_pct': top_pct + lane_pct,
                'peak_pct': top_pct * top['factor'] + lane_pct * run['factor'],
                'limit': limit,
            })
    return rows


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


def stacked_report(rows, lanes, top):
    factors = sorted({top['factor']} | {run['factor'] for run in lanes})
    scale = '/'.join(f'x{factor:g}' for factor in factors)
    limit = rows[0]['limit']
    header = ['Placement', 'Rail', 'Top points', 'Top mV', 'Top %', 'Lane %', 'Sum %', f'Sum % {scale}',
              'Margin %']
    lines = [[row['label'], row['rail'], row['points'], f'{row["top_mv"]:.2f}', f'{row["top_pct"]:.3f}',
              f'{row["lane_pct"]:.3f}', f'{row["sum_pct"]:.3f}', f'{row["peak_pct"]:.3f}',
              f'{limit - row["peak_pct"]:.3f}'] for row in rows]

    counts = sorted({row['points'] for row in rows})
    if counts == [1]:
        points = ('Each lane is a single row in each of the top\'s voltage files, the voltage of the one node '
                  'at which the solver joins all its pins of that rail. The top\'s figure for a lane is that voltage.')
    else:
        points = (f'Each lane has {counts[0]} to {counts[-1]} rows in each of the top\'s voltage files, '
                  'and the top\'s figure is the worst of them.')
    references = ' and '.join(f'{top["rails"][rail]["supply_v"]:g} V ({rail})' for rail in RAILS)
    text = [
        f'Stacked supply drop at every lane placement, {ESTIMATE}',
        '',
        f'Top            {top["folder"]}/ir/VDD.voltage.csv and VSS.voltage.csv, drop from {references}',
        'Lane           each placement\'s own worst drop, fed at ideal points',
        f'At the peak    the top scaled as {top["scaling"]} in {top["limits"]}, the lane as '
        f'{lanes[0]["scaling"]} in {lanes[0]["limits"]}',
        f'Limit          {limit:g}% of the supply per rail at the peak, margin in points of it',
        '',
        table(header, lines),
        '',
        points,
        '',
    ]
    for rail in RAILS:
        worst = max((row for row in rows if row['rail'] == rail), key=lambda row: row['peak_pct'])
        margin = limit - worst['peak_pct']
        text.append(f'Worst {rail}  {worst["peak_pct"]:.3f}% at {worst["label"]} at the peak '
                    f'({worst["top_pct"]:.3f}% top at ({worst["x"]:g}, {worst["y"]:g}) and '
                    f'{worst["lane_pct"]:.3f}% lane), {abs(margin):.3f} points {"under" if margin >= 0 else "over"} '
                    f'{limit:g}%')
    return '\n'.join(text) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lane-runs', nargs='+', required=True, help='the lane\'s runs, one folder a placement')
    parser.add_argument('--lane-limits', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--top-limits', required=True)
    parser.add_argument('--stack-limit', type=float, required=True,
                        help='limit in %% of the supply on the top\'s and the lane\'s drop together, at the peak')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        lanes = [read_run(folder, args.lane_limits, os.path.basename(os.path.normpath(folder)))
                 for folder in args.lane_runs]
        top = read_run(args.top_run, args.top_limits)
        stacked = stack(lanes, top, args.stack_limit)
    except ReportError as error:
        print(f'FAIL {error}')
        return 1

    runs = lanes + [top]
    os.makedirs(args.out, exist_ok=True)
    for run in runs:
        with open(os.path.join(args.out, f'{run["label"]}.txt'), 'w') as file:
            file.write(run_report(run))
    stacked_text = stacked_report(stacked, lanes, top)
    with open(os.path.join(args.out, 'stacked.txt'), 'w') as file:
        file.write(stacked_text)
    text = summary(runs) + '\n' + stacked_text
    with open(os.path.join(args.out, 'summary.txt'), 'w') as file:
        file.write(text)
    print(text, end='')

    over = sorted((row for row in stacked if row['peak_pct'] > row['limit']), key=lambda row: -row['peak_pct'])
    for row in over:
        print(f'FAIL {row["label"]} {row["rail"]}: the stacked drop at the peak is {row["peak_pct"]:.3f}%, '
              f'above {row["limit"]:g}%')
    return 1 if over else 0


if __name__ == '__main__':
    sys.exit(main())
