#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("CORE", "ANTENNACELL"), ("ENDCAP", None)}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Unreadable(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LEF
def read_lefs(paths):
    """Size and class of every macro, by name."""
    masters = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters.setdefault(name, {}).setdefault("lefs", []).append(os.path.basename(path))
                elif name and words[0] == "CLASS":
                    kind = [word for word in words[1:] if word != ";"]
                    masters[name]["class"] = (kind[0], kind[1] if len(kind) > 1 else None)
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if masters[name].get("size", size) != size:
                        masters[name]["conflict"] = True
                    masters[name]["size"] = size
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path):
    units = None
    rows = []
    components = {}
    declared = None
    routed = 0
    section = None
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    x, y, nx, ny = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                    sx = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
                    sy = int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0
                    rows.append((words[2], x, y, nx, ny, sx, sy))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "COMPONENTS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                routed += "ROUTED" in words
                continue
            pending += " " + line
            if ";" not in line:
                continue
            entry = pending.split()
            pending = ""
            if len(entry) < 3 or entry[0] != "-":
                raise Unreadable(f"unexpected line in COMPONENTS: {line.strip()[:80]!r}")
            status = next((word for word in entry if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            components[entry[1]] = (entry[2], status)
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if declared is None or declared != len(components):
        raise Unreadable(f"COMPONENTS declares {declared} and lists {len(components)}")
    if not rows:
        raise Unreadable("no ROW lines, so the core is unknown")
    return units, rows, components, routed


def row_box(row, sites, units):
    """The rows' extent in microns, as OpenROAD takes the core from a DEF."""
    _, x, y, nx, ny, sx, sy = row
    width, height = sites[row[0]]
    x_end = x + (nx - 1) * sx + round(width * units)
    y_end = y + (ny - 1) * sy + round(height * units)
    return x / units, y / units, x_end / units, y_end / units


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"]:
                    name = None
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF", help="the routed lane (6_final.def)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, read after the kit's")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    parser.add_argument("--placed", action="store_true", help="take an unrouted DEF too, as a preview")
    args = parser.parse_args()

    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef
        if not lefs:
            raise Unreadable(f"no LEF in {args.lef_dir}")
        masters = read_lefs(lefs)
        sites = read_sites(lefs)
        units, rows, components, routed = read_def(args.def_path)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL  utilization: {args.def_path} could not be read: {error}")
        return 1

    # CORE
    missing_sites = sorted({row[0] for row in rows if row[0] not in sites})
    if missing_sites:
        print(f"FAIL  utilization: no LEF gives the sites {' '.join(missing_sites)}")
        return 1
    boxes = [row_box(row, sites, units) for row in rows]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS
    cell_area = macro_area = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0, "spares": 0}
    spare_area = 0.0
    unknown, conflicting, unplaced = set(), set(), []
    for instance, (master, status) in components.items():
        view = masters.get(master)
        if view is None or "size" not in view:
            unknown.add(master)
            continue
        if view.get("conflict"):
            conflicting.add(master)
        if status == "UNPLACED":
            unplaced.append(instance)
        kind = view.get("class", (None, None))
        area = view["size"][0] * view["size"][1]
        if kind in PHYSICAL_CLASSES or (kind[0], None) in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            counts["physical"] += 1
        elif kind[0] == "BLOCK":
            counts["macros"] += 1
            macro_area += area
        else:
            counts["cells"] += 1
            cell_area += area
            if instance.startswith("spare_"):
                counts["spares"] += 1
                spare_area += area

    share = 100 * (cell_area + macro_area) / core_area
    print(f"core     {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2 (rows from {core[0]:.3f}, {core[1]:.3f})")
    print(f"cells    {counts['cells']} standard cells, {cell_area:.1f} um2")
    print(f"spares   {counts['spares']} of them spare cells, {spare_area:.1f} um2")
    print(f"macros   {counts['macros']} macros, {macro_area:.1f} um2")
    print(f"skipped  {counts['physical']} fill, decap and tap cells")
    print(f"routed   {routed} nets with wires")

    problems = []
    if unknown:
        problems.append(f"no LEF size for {len(unknown)} masters ({' '.join(sorted(unknown)[:5])})")
    if conflicting:
        problems.append(f"LEFs disagree on the size of {' '.join(sorted(conflicting)[:5])}")
    if unplaced:
        problems.append(f"{len(unplaced)} components are unplaced ({' '.join(unplaced[:3])})")
    if routed == 0 and not args.placed:
        problems.append("the DEF has no routed nets")
    if counts["cells"] == 0:
        problems.append("no standard cells")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    ok = not problems and low <= share <= high
    detail = f"{share:.2f}% of the core, wanted {low:g}% to {high:g}%"
    if problems:
        detail += "; " + "; ".join(problems)
    print(f"{'PASS' if ok else 'FAIL'}  utilization: {detail}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
