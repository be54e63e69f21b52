#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "wand", "wor", "genvar", "specify"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class Unreadable(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# VERILOG
def verilog_modules(path):
    """Each module's instances, as a count by master."""
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match[1], match[2]
        counts = collections.Counter()
        statements = body.split(";")
        for number, statement in enumerate(statements[1:], start=1):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0].split("[", 1)[0]
            if first in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise Unreadable(f"module {name}: statement {number} is neither a declaration nor an instance: "
                                 f"{statement[:80]!r}")
            counts[instance[1].lstrip("\\")] += 1
        modules[name.lstrip("\\")] = counts
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def flatten(modules, top):
    """Instances by master below the top, with each submodule expanded as often as it is used."""
    memo = {}

    def expand(name, trail):
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        if name not in memo:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in expand(master, trail | {name}).items():
                        total[leaf] += count * leaf_count
                else:
                    total[master] += count
            memo[name] = total
        return memo[name]

    return expand(top, frozenset())


def pick_top(modules, requested):
    if requested:
        if requested not in modules:
            raise Unreadable(f"no module {requested} in the netlist")
        return requested
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"the netlist has {len(tops)} top modules ({' '.join(tops[:5])}): name one with --top")
    return tops[0]


# DEF
def def_components(path):
    counts = collections.Counter()
    declared = None
    inside = False
    ended = False
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match[1])
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                ended = True
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"unexpected line in COMPONENTS: {line.strip()[:80]!r}")
            counts[words[2]] += 1
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if not ended:
        raise Unreadable(f"{path} ends inside its COMPONENTS section")
    if sum(counts.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return counts


# COUNT
def classify(masters):
    by_vt = collections.Counter()
    skipped = collections.Counter()
    others = collections.Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match is None:
            others[master] += count
        elif PHYSICAL_ONLY.match(match[1]):
            skipped[master] += count
        else:
            by_vt[VT_NAMES[match[2]]] += count
    return by_vt, skipped, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="a DEF (.def, .def.gz), or Verilog netlists (.v, .v.gz) read as one design")
    parser.add_argument("--top", help="the top module of a Verilog netlist with several")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    name = " ".join(args.netlist)
    try:
        if any(re.search(r"\.def(\.gz)?$", path) for path in args.netlist):
            if len(args.netlist) != 1:
                raise Unreadable("a DEF is read alone")
            masters = def_components(args.netlist[0])
        else:
            modules = {}
            for path in args.netlist:
                modules.update(verilog_modules(path))
            masters = flatten(modules, pick_top(modules, args.top))
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL  slvt: {name} could not be read: {error}")
        return 1

    by_vt, skipped, others = classify(masters)
    cells = sum(by_vt.values())
    if cells == 0:
        print(f"FAIL  slvt: {name} holds no standard cell of the kit")
        return 1

    for vt in ("LVT", "SLVT", "RVT", "SRAM"):
        if by_vt[vt]:
            print(f"{vt:5} {by_vt[vt]:8d}  {100 * by_vt[vt] / cells:5.1f}%")
    print(f"not counted: {sum(skipped.values())} fill, decap and tap cells; "
          f"{sum(others.values())} other instances ({', '.join(f'{n} {m}' for m, n in sorted(others.items())[:6]) or 'none'})")
    share = 100 * by_vt["SLVT"] / cells
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  slvt: {by_vt['SLVT']} of {cells} standard cells are SLVT, "
          f"{share:.1f}% against a limit of {args.limit:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
