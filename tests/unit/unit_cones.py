#!/usr/bin/env python3
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def cell_areas(path):
    areas = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1] != "-" and fields[2] != "cells":
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def read_module(path, module):
    text = []
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
        if inside:
            text.append(line)
            if line.startswith("endmodule"):
                break
    body = "".join(text)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s+)?([^;]+);", body, re.M):
        rng = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if rng:
                hi, lo = map(int, rng.strip()[1:-1].split(":"))
                for i in range(min(hi, lo), max(hi, lo) + 1):
                    outputs.add(f"{name}[{i}]")
            else:
                outputs.add(name)
    alias = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        alias[match.group(1).strip()] = match.group(2).strip()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z0-9_$]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name, pins = match.groups()
        conns = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells.append((kind, name.lstrip("\\").strip(), conns))
    return cells, outputs, alias


def main():
    netlist, module, cells_txt = sys.argv[1:4]
    parts = [(p.split("=", 1)[0], re.compile(p.split("=", 1)[1])) for p in sys.argv[4:]]
    areas = cell_areas(cells_txt)
    cells, outputs, alias = read_module(netlist, module)

    def resolve(net):
        seen = 0
        while net in alias and seen < 20:
            net = alias[net]
            seen += 1
        return net

    driver = {}
    for index, (kind, name, conns) in enumerate(cells):
        for pin, net in conns.items():
            if pin in OUTPUT_PINS:
                driver[resolve(net)] = index

    def part_of(register):
        for part, pattern in parts:
            if pattern.search(register):
                return part
        return "other"

    is_flop = [kind.startswith("DFF") for kind, _, _ in cells]
    owners = collections.defaultdict(set)
    starts = []
    for index, (kind, name, conns) in enumerate(cells):
        if is_flop[index]:
            source = re.sub(r"\$_.*$", "", name)
            starts.append((part_of(source), [conns.get("D")]))
    for port in outputs:
        starts.append((part_of("out:" + port), [port]))
    for part, nets in starts:
        stack = [resolve(n) for n in nets if n]
        seen = set()
        while stack:
            net = stack.pop()
            index = driver.get(net)
            if index is None or is_flop[index] or index in seen:
                continue
            seen.add(index)
            owners[index].add(part)
            for pin, other in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    stack.append(resolve(other))

    result = collections.defaultdict(lambda: [0.0, 0, 0.0])  # cells, registers, area
    for index, (kind, name, conns) in enumerate(cells):
        area = areas.get(kind, 0.0)
        if is_flop[index]:
            part = part_of(re.sub(r"\$_.*$", "", name))
            result[part][0] += 1
            result[part][1] += 1
            result[part][2] += area
        elif kind in areas:
            share = owners.get(index) or {"unreached"}
            for part in share:
                result[part][0] += 1 / len(share)
                result[part][2] += area / len(share)
    total = [0.0, 0, 0.0]
    print(f"{'part':24s} {'cells':>8s} {'regs':>6s} {'area_um2':>9s}")
    for part in [p for p, _ in parts] + ["other", "unreached"]:
        if part in result:
            c, r, a = result[part]
            total = [total[0] + c, total[1] + r, total[2] + a]
            print(f"{part:24s} {c:8.0f} {r:6d} {a:9.1f}")
    print(f"{'total':24s} {total[0]:8.0f} {total[1]:6d} {total[2]:9.1f}")


if __name__ == "__main__":
    main()
