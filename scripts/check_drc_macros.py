#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE = 0.002


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, die size and placed components (name, master, x, y, orientation) of a DEF."""
    units = None
    die = None
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match and units:
        die = tuple(int(value) / units for value in match.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise SystemExit(f"FAIL  drc_macros: {path} has no units, die area or components")
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orientation))
    return die, components


# SRAMS IN THE CLUSTER'S FRAME
# A lane placed N keeps its frame; one placed FS (MX) is flipped about its
# horizontal centre line.
def sram_boxes(top_def, lane_def, lane_master, sizes):
    _, lanes = read_def(top_def)
    lane_die, lane_parts = read_def(lane_def)
    lane_height = lane_die[3] - lane_die[1]
    srams = []
    for name, master, x, y, orientation in lane_parts:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        srams.append((name, x, y, x + width, y + height))
    if not srams:
        raise SystemExit(f"FAIL  drc_macros: no macro of the given LEFs is placed in {lane_def}")
    boxes = []
    for name, master, x, y, orientation in lanes:
        if master != lane_master:
            continue
        for sram, x1, y1, x2, y2 in srams:
            if orientation == "N":
                boxes.append((f"{name}/{sram}", x + x1, y + y1, x + x2, y + y2))
            elif orientation == "FS":
                boxes.append((f"{name}/{sram}", x + x1, y + lane_height - y2, x + x2, y + lane_height - y1))
            else:
                raise SystemExit(f"FAIL  drc_macros: {name} is placed {orientation} (N and FS only)")
    if not boxes:
        raise SystemExit(f"FAIL  drc_macros: {top_def} places no {lane_master}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="RULE x1 y1 x2 y2 per line, um")
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-master", default="rdo_lane")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAMs")
    args = parser.parse_args()

    boxes = sram_boxes(args.top_def, args.lane_def, args.lane_master, read_lef_sizes(args.lef))

    markers = 0
    outside = []
    with open(args.violations) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in args.rule:
                continue
            try:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
            except ValueError:
                print(f"FAIL  drc_macros: line {number} of {args.violations} can't be read: {line.strip()}")
                return 1
            markers += 1
            inside = any(bx1 - TOLERANCE <= min(x1, x2) and max(x1, x2) <= bx2 + TOLERANCE
                         and by1 - TOLERANCE <= min(y1, y2) and max(y1, y2) <= by2 + TOLERANCE
                         for _, bx1, by1, bx2, by2 in boxes)
            if not inside:
                outside.append(line.strip())

    rules = ", ".join(args.rule)
    if markers == 0:
        print(f"FAIL  drc_macros: no marker of {rules} in {args.violations}")
        return 1
    for line in outside[:10]:
        print(f"      outside every SRAM: {line}")
    if outside:
        print(f"FAIL  drc_macros: {len(outside)} of {markers} markers of {rules} lie outside the {len(boxes)} SRAMs")
        return 1
    print(f"PASS  drc_macros: all {markers} markers of {rules} lie over the {len(boxes)} SRAMs inside the lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
