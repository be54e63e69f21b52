#!/usr/bin/env python3
"""Breaks down the workload power of one sign-off run.

Reads the tables of scripts/power_split.tcl (SPLIT), the sign-off run's
own instance table and report (RUN) and the level's limits file, whose
[power] macro_mw figures are added to each SRAM instance. The rows add up
to the run's power_mw, and the script fails where they do not, where a
table is missing or a line can't be read.
"""
import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

# Instances without a unit: the flow's repair and port buffers.
REPAIR = re.compile(r'^(hold|rebuffer|split|input|output|load_slew|wire|place|repair|clone|gate)\d*')
CLOCK_TREE = re.compile(r'^(clkbuf|clkload|cts|clknet|delaybuf)')
TOLERANCE = 1e-3
# Registers and cones of the level's own module, outside its units.
MODULE = 'module itself'
# Output pins of the kit's cells; every other pin is an input.
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')


class BreakdownError(Exception):
    pass


def read_tsv(path, columns):
    if not path.is_file():
        raise BreakdownError(f'{path}: missing')
    with path.open() as stream:
        reader = csv.reader(stream, delimiter='\t')
        header = next(reader, None)
        if header != columns:
            raise BreakdownError(f'{path}: header {header}, expected {columns}')
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise BreakdownError(f'{path}:{number}: {len(row)} fields')
            rows.append(row)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f'{where}: not a number: {text!r}') from None


def unit_of(name):
    """The instance's unit: its first level of hierarchy."""
    if '.' in name:
        return name.split('.', 1)[0]
    return None


def read_netlist(path):
    """Cells of a flat Verilog netlist: name -> (cell, {pin: net})."""
    if not path.is_file():
        raise BreakdownError(f'{path}: missing')
    cells = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip('\\')] = (cell, pins)
    if not cells:
        raise BreakdownError(f'{path}: no cells read')
    return cells


def units_by_cone(cells, sinks):
    """Gives each cell the unit of the nearest sink that its output reaches.

    sinks maps a cell name to its unit. The search runs backwards from
    every sink's inputs at once, one logic level a step, so that a cell
    shared by two units' cones goes to the one fewer levels away.
    """
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    unit = dict(sinks)
    frontier = list(sinks)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS or pin == 'CLK':
                    continue
                source = driver.get(net)
                if source is None or source in unit:
                    continue
                unit[source] = unit[name]
                following.append(source)
        frontier = following
    return unit


def breakdown(split, run, limits, netlist=None):
    power_columns = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    instances = read_tsv(split / 'instances.tsv', power_columns)
    own = read_tsv(run / 'power' / 'instances.tsv', power_columns)
    registers = read_tsv(split / 'registers.tsv', ['instance', 'cell', 'clock_only_w'])
    gates = read_tsv(split / 'gates.tsv', ['gate', 'enable_duty', 'clock_density', 'gated_density', 'registers'])
    report_path = run / 'report.json'
    if not report_path.is_file():
        raise BreakdownError(f'{report_path}: missing')
    figures = json.loads(report_path.read_text()).get('figures') or {}
    for key in ('power_mw', 'macro_power_mw', 'leakage_power_mw'):
        if key not in figures:
            raise BreakdownError(f'{report_path}: no figure {key}')
    macro_mw = tomllib.loads(limits.read_text()).get('power', {}).get('macro_mw', {})

    # The split must read the run's own activity: its table agrees with the
    # sign-off command's, instance by instance.
    own_total = {row[0]: number(row[5], 'run table') for row in own}
    if len(own_total) != len(instances):
        raise BreakdownError(f'{len(instances)} instances in the split, {len(own_total)} in the run')
    for row in instances:
        theirs = own_total.get(row[0])
        if theirs is None:
            raise BreakdownError(f'{row[0]}: not in the run table')
        ours = number(row[5], row[0])
        if abs(ours - theirs) > TOLERANCE * max(abs(theirs), 1e-9) + 1e-12:
            raise BreakdownError(f'{row[0]}: {ours:.6g} W in the split, {theirs:.6g} W in the run')

    clock_only = {row[0]: number(row[2], row[0]) for row in registers}
    cone_unit = {}
    if netlist is not None:
        cells = read_netlist(netlist)
        sinks = {}
        for name, (cell, pins) in cells.items():
            if name.startswith('spare_'):
                continue
            if name in clock_only or cell.startswith('fake') or cell == 'rdo_lane':
                sinks[name] = unit_of(name) or MODULE
        missing = [name for name in clock_only if name not in cells]
        if missing:
            raise BreakdownError(f'{netlist}: {len(missing)} registers missing, such as {missing[0]}')
        cone_unit = units_by_cone(cells, sinks)
    rows = {}
    counts = {}

    def add(key, internal, switching, leakage):
        entry = rows.setdefault(key, [0.0, 0.0, 0.0])
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        counts[key] = counts.get(key, 0) + 1

    macros = {}
    for row in instances:
        name, cell = row[0], row[1]
        internal, switching, leakage, total = (number(value, name) for value in row[2:])
        if cell.startswith('fake'):
            add(('SRAM Liberty energy', cell), internal, switching, leakage)
            macros[cell] = macros.get(cell, 0) + 1
        elif cell == 'rdo_lane':
            add(('lanes, from the lane run', 'rdo_lane'), 0.0, 0.0, 0.0)
        elif name.startswith('spare_'):
            kind = 'spare flops' if name in clock_only else 'spare gates and ties'
            add(('clock network' if kind == 'spare flops' else 'spare cells', kind), internal, switching, leakage)
        elif name in clock_only:
            # A register's clock-pin part is its power with every other pin
            # still, less its leakage, which stays with the data row.
            clock = max(clock_only[name] - leakage, 0.0)
            add(('clock network', 'register clock pins'), clock, 0.0, 0.0)
            add(('register data', unit_of(name) or MODULE), internal + switching - clock, 0.0, leakage)
        elif cell.startswith('ICG'):
            add(('clock network', 'clock gates'), internal, switching, leakage)
        elif CLOCK_TREE.match(name):
            add(('clock network', 'tree buffers'), internal, switching, leakage)
        elif total == 0.0 and (cell.startswith(('DECAP', 'FILLER', 'TAP')) or name.startswith(('FILLER', 'TAP', 'PHY'))):
            continue
        else:
            unit = unit_of(name)
            if unit is None:
                unit = cone_unit.get(name, '(reaching no register)')
                if REPAIR.match(name):
                    unit = f'{unit}, repair buffers'
            add(('combinational', unit), internal, switching, leakage)
    for name in clock_only:
        if name not in own_total:
            raise BreakdownError(f'register {name}: not in the run table')

    # The specification's fixed SRAM figures.
    for cell, count in sorted(macros.items()):
        if cell not in macro_mw:
            raise BreakdownError(f'{limits}: no macro_mw for {cell}')
        fixed = macro_mw[cell] * count * 1e-3
        rows[('SRAM fixed figures', cell)] = [fixed, 0.0, 0.0]
        counts[('SRAM fixed figures', cell)] = count
    lane_key = ('lanes, from the lane run', 'rdo_lane')
    if lane_key in rows:
        lanes_w = figures['macro_power_mw'] * 1e-3 - sum(value[0] for key, value in rows.items()
                                                        if key[0] == 'SRAM fixed figures')
        rows[lane_key] = [lanes_w, 0.0, 0.0]

    total_mw = sum(sum(value) for value in rows.values()) * 1e3
    if abs(total_mw - figures['power_mw']) > TOLERANCE * figures['power_mw']:
        raise BreakdownError(f'rows add up to {total_mw:.3f} mW, the run gives {figures["power_mw"]:.3f} mW')

    gated = sum(int(row[4]) for row in gates)
    plain = [name for name in clock_only if not name.startswith('spare_')]
    gate_rows = []
    for row in gates:
        clock = number(row[2], row[0])
        gate_rows.append({'gate': row[0], 'open': number(row[3], row[0]) / clock if clock else 0.0,
                          'enable_duty': number(row[1], row[0]), 'registers': int(row[4])})
    return {
        'power_mw': figures['power_mw'],
        'rows': [{'group': key[0], 'part': key[1], 'count': counts.get(key, 0),
                  'internal_mw': value[0] * 1e3, 'switching_mw': value[1] * 1e3, 'leakage_mw': value[2] * 1e3,
                  'total_mw': sum(value) * 1e3} for key, value in rows.items()],
        'registers': len(plain),
        'registers_gated': gated,
        'gates': gate_rows,
    }


ORDER = ['SRAM Liberty energy', 'SRAM fixed figures', 'lanes, from the lane run', 'clock network', 'register data',
         'combinational', 'spare cells']


def rst_table(result, title):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '',
             '   * - group', '     - part', '     - cells', '     - mW', '     - of it leakage, mW', '     - share']
    rows = sorted(result['rows'], key=lambda row: (ORDER.index(row['group']), -row['total_mw']))
    groups = {}
    for row in rows:
        groups.setdefault(row['group'], []).append(row)
    for group in ORDER:
        members = groups.get(group, [])
        if not members:
            continue
        total = sum(row['total_mw'] for row in members)
        small = [row for row in members if row['total_mw'] < 0.05 and len(members) > 6]
        shown = [row for row in members if row not in small]
        for row in shown:
            lines += [f'   * - {group}', f'     - {row["part"]}', f'     - {row["count"]}',
                      f'     - {row["total_mw"]:.3f}', f'     - {row["leakage_mw"]:.3f}',
                      f'     - {100 * row["total_mw"] / result["power_mw"]:.1f}%']
        if small:
            lines += [f'   * - {group}', f'     - {len(small)} others', f'     - {sum(r["count"] for r in small)}',
                      f'     - {sum(r["total_mw"] for r in small):.3f}',
                      f'     - {sum(r["leakage_mw"] for r in small):.3f}',
                      f'     - {100 * sum(r["total_mw"] for r in small) / result["power_mw"]:.1f}%']
        lines += [f'   * - **{group}**', '     - all', f'     - {sum(r["count"] for r in members)}',
                  f'     - **{total:.3f}**', f'     - {sum(r["leakage_mw"] for r in members):.3f}',
                  f'     - {100 * total / result["power_mw"]:.1f}%']
    leakage = sum(row['leakage_mw'] for row in result['rows'])
    lines += ['   * - total', '     - ', '     - ', f'     - {result["power_mw"]:.3f}', f'     - {leakage:.3f}',
              '     - 100%']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--split', type=pathlib.Path, required=True)
    parser.add_argument('--run', type=pathlib.Path, required=True)
    parser.add_argument('--limits', type=pathlib.Path, required=True)
    parser.add_argument('--netlist', type=pathlib.Path,
                        help='the run\'s flat netlist, which gives each unnamed cell the unit of its cone')
    parser.add_argument('--json', type=pathlib.Path)
    parser.add_argument('--title', default='workload power')
    args = parser.parse_args()
    try:
        result = breakdown(args.split, args.run, args.limits, args.netlist)
    except (BreakdownError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL {error}')
        return 1
    print(rst_table(result, args.title))
    print(f'registers {result["registers"]}, behind a clock gate {result["registers_gated"]} '
          f'({100 * result["registers_gated"] / max(result["registers"], 1):.1f}%)')
    for gate in result['gates']:
        print(f'gate {gate["gate"]}: open {100 * gate["open"]:.1f}% of cycles, '
              f'enable duty {100 * gate["enable_duty"]:.1f}%, {gate["registers"]} registers')
    if args.json:
        args.json.write_text(json.dumps(result, indent=1) + '\n')
    print(f'PASS rows add up to the run\'s {result["power_mw"]:.3f} mW')
    return 0


if __name__ == '__main__':
    sys.exit(main())
