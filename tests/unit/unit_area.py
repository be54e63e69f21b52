#!/usr/bin/env python3
import re
import sys

MACRO = re.compile(r"^fake(ram|regfile)_")
FLOP = re.compile(r"^DFF|^SDF|^DHL|^DLL")
GATE = re.compile(r"^ICG")
ADDER = re.compile(r"^(FA|HA)")
BUF_TIE = re.compile(r"^(BUFx|TIE(HI|LO))")


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        head = re.match(r"^=== (.+) ===$", line.strip())
        if head:
            name = head.group(1)
            modules[name] = dict(cells=0, area=0.0, regs=0, gates=0, adders=0, buftie=0,
                                 macro_area=0.0, macros=0, subs={})
            continue
        if name is None or name == "design hierarchy":
            continue
        fields = line.split()
        if len(fields) == 3 and re.match(r"^\d+$", fields[0]) and fields[1] != "-":
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            if cell == "cells":
                continue
            m = modules[name]
            if MACRO.match(cell):
                m["macros"] += count
                m["macro_area"] += area
                continue
            m["cells"] += count
            m["area"] += area
            if FLOP.match(cell):
                m["regs"] += count
            if GATE.match(cell):
                m["gates"] += count
            if ADDER.match(cell):
                m["adders"] += count
            if BUF_TIE.match(cell):
                m["buftie"] += count
        elif len(fields) == 3 and fields[1] == "-" and fields[0].isdigit() and fields[2] != "submodules":
            modules[name]["subs"][fields[2]] = int(fields[0])
    modules.pop("design hierarchy", None)
    return modules


def main():
    modules = parse(sys.argv[1])
    csv = "--csv" in sys.argv
    keys = ["cells", "regs", "gates", "adders", "buftie", "area", "macro_area"]
    total = {k: 0 for k in keys}
    if csv:
        print("module," + ",".join(keys))
    else:
        print(f"{'module':26s} {'cells':>7s} {'regs':>6s} {'icg':>4s} {'fa/ha':>6s} {'buf/tie':>7s} {'area_um2':>9s} {'macro_um2':>9s}")
    for name, m in modules.items():
        for k in keys:
            total[k] += m[k]
        if csv:
            print(name + "," + ",".join(f"{m[k]:.3f}" if isinstance(m[k], float) else str(m[k]) for k in keys))
        else:
            print(f"{name:26s} {m['cells']:7d} {m['regs']:6d} {m['gates']:4d} {m['adders']:6d} {m['buftie']:7d} {m['area']:9.1f} {m['macro_area']:9.1f}")
    if not csv:
        print(f"{'total':26s} {total['cells']:7d} {total['regs']:6d} {total['gates']:4d} {total['adders']:6d} {total['buftie']:7d} {total['area']:9.1f} {total['macro_area']:9.1f}")


if __name__ == "__main__":
    main()
