#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# SDF SYNTAX
IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+[^()\s]+\)|[^()\s]+)\s+([^()\s]+)"
                    r"\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?\s*\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+([\d.]+)\s*(ps|ns|us|fs)\s*\)")
UNIT_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


# READING
class SdfError(Exception):
    pass


def triple(text, scale, where):
    """Returns (min, max) in ps of an SDF value, or None when it is empty."""
    parts = text.strip().split(":")
    if parts == [""]:
        return None
    if len(parts) not in (1, 3):
        raise SdfError(f"{where}: cannot read the value ({text})")
    try:
        low = float(parts[0]) * scale if parts[0] else None
        high = float(parts[-1]) * scale if parts[-1] else None
    except ValueError:
        raise SdfError(f"{where}: cannot read the value ({text})") from None
    if low is None and high is None:
        return None
    return (high if low is None else low, low if high is None else high)


def read_cells(path):
    """Yields (instance, cell type, {(from, to, condition, edge, number): (min, max)})
    for every cell of an SDF file, with delays in ps."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt")
        first = handle.readline()
    except OSError as error:
        raise SdfError(f"{path}: {error}") from None
    if not first.lstrip().startswith("(DELAYFILE"):
        raise SdfError(f"{path}: not an SDF file (no DELAYFILE)")
    depth = first.count("(") - first.count(")")
    scale = None
    cell = None
    condition = None
    number = 1
    with handle:
        for number, line in enumerate(handle, 2):
            depth += line.count("(") - line.count(")")
            text = line.strip()
            if text.startswith("(CELLTYPE"):
                if cell is not None:
                    yield cell
                if scale is None:
                    raise SdfError(f"{path}:{number}: cell before TIMESCALE")
                cell = [None, text.split('"')[1], {}]
                continue
            if text.startswith("(INSTANCE"):
                cell[0] = text[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                continue
            if text.startswith("(TIMESCALE"):
                match = TIMESCALE.match(text)
                if not match:
                    raise SdfError(f"{path}:{number}: cannot read {text}")
                scale = float(match.group(1)) * UNIT_PS[match.group(2)]
                continue
            if "IOPATH" not in text:
                if text.startswith("(COND"):
                    if condition is not None:
                        raise SdfError(f"{path}:{number}: COND without IOPATH before it")
                    condition = text[len("(COND"):].strip()
                    if condition.startswith("ELSE"):
                        condition = "ELSE"
                continue
            if text.startswith("(COND"):
                head, _, rest = text.partition("(IOPATH")
                condition = head[len("(COND"):].strip()
                text = "(IOPATH" + rest
            match = IOPATH.match(text)
            if not match or cell is None:
                raise SdfError(f"{path}:{number}: cannot read {text}")
            source, sink, rise, fall = match.groups()
            where = f"{path}:{number}"
            # A single value stands for both output edges.
            if fall is None:
                edges = [("any", triple(rise, scale, where))]
            else:
                edges = [("rise", triple(rise, scale, where)), ("fall", triple(fall, scale, where))]
            for edge, value in edges:
                if value is None:
                    continue
                key = (source, sink, condition or "", edge, 0)
                while key in cell[2]:
                    key = key[:4] + (key[4] + 1,)
                cell[2][key] = value
            condition = None
    if cell is None:
        raise SdfError(f"{path}: no cells")
    if depth != 0 or condition is not None:
        raise SdfError(f"{path}: ends inside an entry (line {number}), the file is cut short")
    yield cell


def paired_cells(path_a, path_b):
    """Yields (instance, cell type, arcs of a, arcs of b), matching cells by
    instance name. Cells that only one file has are yielded with None."""
    # Files written from one netlist list their cells in the same order, so
    # the cells waiting for their match stay few.
    pending = ({}, {})
    sources = [read_cells(path_a), read_cells(path_b)]
    ended = [False, False]
    while not all(ended):
        for side in (0, 1):
            if ended[side]:
                continue
            cell = next(sources[side], None)
            if cell is None:
                ended[side] = True
                continue
            instance, cell_type, arcs = cell
            other = pending[1 - side].pop(instance, None)
            if other is None:
                pending[side][instance] = (cell_type, arcs)
                continue
            if other[0] != cell_type:
                raise SdfError(f"{instance} is {cell_type} in one file and {other[0]} in the other")
            pair = (arcs, other[1]) if side == 0 else (other[1], arcs)
            yield instance, cell_type, pair[0], pair[1]
    for side in (0, 1):
        for instance, (cell_type, arcs) in pending[side].items():
            yield (instance, cell_type) + ((arcs, None) if side == 0 else (None, arcs))


# COUNTING
class Group:
    __slots__ = ("entries", "negative", "instances", "worst", "worst_other", "worst_gap", "worst_instance",
                 "conditions", "unmatched", "apart", "apart_gaps")

    def __init__(self):
        self.entries = 0
        self.negative = 0
        self.instances = set()
        self.worst = None
        self.worst_other = None
        self.worst_gap = None
        self.worst_instance = None
        self.conditions = set()
        self.unmatched = 0
        self.apart = 0
        self.apart_gaps = [0.0, 0.0]


def main():
    parser = argparse.ArgumentParser(description="Counts the cell arcs that an SDF file gives a negative delay, "
                                     "and compares them with the same arcs of a second SDF file.")
    parser.add_argument("sdf", nargs=2, help="two SDF files of the same netlist (.gz is read as gzip)")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar="NAME",
                        help="names of the two files in the report")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="ps by which matched delays may differ before they are counted apart")
    parser.add_argument("--rows", type=int, default=20, help="cell arcs listed by delays apart")
    args = parser.parse_args()

    groups = ({}, {})
    negative_instances = (set(), set())
    matched = 0
    apart = [0, 0]
    largest = [None, None]
    only = [0, 0]
    try:
        for instance, cell_type, *arcs in paired_cells(*args.sdf):
            for side in (0, 1):
                if arcs[side] is None:
                    only[1 - side] += len(arcs[1 - side])
            if arcs[0] is not None and arcs[1] is not None:
                for key in arcs[0].keys() ^ arcs[1].keys():
                    only[0 if key in arcs[0] else 1] += 1
            for side in (0, 1):
                if arcs[side] is None:
                    continue
                other_arcs = arcs[1 - side] or {}
                for key, value in arcs[side].items():
                    source, sink, condition, edge, _ = key
                    group_key = (cell_type, source, sink, edge)
                    group = groups[side].get(group_key)
                    if group is None:
                        group = groups[side][group_key] = Group()
                    group.entries += 1
                    other = other_arcs.get(key)
                    if side == 0 and other is not None:
                        matched += 1
                        gaps = (value[0] - other[0], value[1] - other[1])
                        for column in (0, 1):
                            if abs(gaps[column]) > args.tolerance:
                                apart[column] += 1
                            if abs(gaps[column]) > abs(group.apart_gaps[column]):
                                group.apart_gaps[column] = gaps[column]
                            if largest[column] is None or abs(gaps[column]) > abs(largest[column][0]):
                                largest[column] = (gaps[column], instance, key)
                        if max(abs(gaps[0]), abs(gaps[1])) > args.tolerance:
                            group.apart += 1
                    low = min(value)
                    if low >= 0:
                        continue
                    group.negative += 1
                    group.instances.add(instance)
                    group.conditions.add(condition or "none")
                    negative_instances[side].add(instance)
                    column = 0 if value[0] <= value[1] else 1
                    if group.worst is None or low < group.worst:
                        group.worst = low
                        group.worst_other = None if other is None else other[column]
                        group.worst_instance = instance
                    if other is None:
                        group.unmatched += 1
                        continue
                    gap = value[column] - other[column]
                    if group.worst_gap is None or gap < group.worst_gap:
                        group.worst_gap = gap
    except SdfError as error:
        print(f"FAIL  sdf_arcs: {error}")
        return 1

    # REPORT
    for side in (0, 1):
        name, other_name = args.names[side], args.names[1 - side]
        rows = sorted(((key, group) for key, group in groups[side].items() if group.negative),
                      key=lambda item: (-item[1].negative, item[0]))
        entries = sum(group.entries for group in groups[side].values())
        negative = sum(group.negative for _, group in rows)
        print(f"{name}: {entries} arc delays (one per IOPATH and output edge) in {args.sdf[side]}")
        print(f"{name}: {negative} negative in {len(negative_instances[side])} instances, {len(rows)} cell arcs")
        if rows:
            print(f"{'cell':26} {'from':>6} {'to':>6} {'edge':>5} {'negative':>9} {'of':>8} {'instances':>9} "
                  f"{'worst':>9} {other_name:>9} {'gap':>9}  conditions  worst at")
        for (cell_type, source, sink, edge), group in rows:
            other = "-" if group.worst_other is None else f"{group.worst_other:.3f}"
            gap = "-" if group.worst_gap is None else f"{group.worst_gap:.3f}"
            print(f"{cell_type:26} {source:>6} {sink:>6} {edge:>5} {group.negative:9d} {group.entries:8d} "
                  f"{len(group.instances):9d} {group.worst:9.3f} {other:>9} {gap:>9}  "
                  f"{' | '.join(sorted(group.conditions))}  {group.worst_instance}")
        print()

    print(f"matched arc delays: {matched}, only in {args.names[0]}: {only[0]}, only in {args.names[1]}: {only[1]}")
    for column, label in ((0, "min"), (1, "max")):
        if largest[column] is None:
            continue
        gap, instance, key = largest[column]
        print(f"{label} delays more than {args.tolerance:g} ps apart: {apart[column]}, largest {gap:.3f} ps "
              f"({args.names[0]} less {args.names[1]}) at {instance} {key[0]} -> {key[1]} {key[3]}"
              f"{' when ' + key[2] if key[2] else ''}")
    rows = sorted(((key, group) for key, group in groups[0].items() if group.apart),
                  key=lambda item: (-item[1].apart, item[0]))
    if rows:
        print(f"\ncell arcs with the most delays more than {args.tolerance:g} ps apart "
              f"({args.names[0]} less {args.names[1]}):")
        print(f"{'cell':26} {'from':>6} {'to':>6} {'edge':>5} {'apart':>8} {'of':>8} {'min gap':>9} {'max gap':>9}")
    for (cell_type, source, sink, edge), group in rows[:args.rows]:
        print(f"{cell_type:26} {source:>6} {sink:>6} {edge:>5} {group.apart:8d} {group.entries:8d} "
              f"{group.apart_gaps[0]:9.3f} {group.apart_gaps[1]:9.3f}")
    unmatched = sum(group.unmatched for side in (0, 1) for group in groups[side].values())
    if matched == 0:
        print("FAIL  sdf_arcs: the two files share no arc")
        return 1
    if unmatched:
        print(f"FAIL  sdf_arcs: {unmatched} negative arc delays have no match in the other file")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
