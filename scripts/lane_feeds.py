#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_map import bump_map  # noqa: E402

NETS = ("VDD", "VSS")


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{path}: no MACRO {macro}")
    body = body.group(1)
    width, height = (float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body, re.S | re.M)
        if not pin:
            raise SystemExit(f"{path}: {macro} has no pin {net}")
        rects, layer = [], None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M7":
                rects.append(tuple(float(v) for v in words[1:5]))
        if not rects:
            raise SystemExit(f"{path}: pin {net} of {macro} has no M7 shape")
        pins[net] = rects
    return width, height, pins


def read_def(path, macro):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    v7 = set()
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for block in re.split(r"\n\s*- ", vias.group(1) if vias else "")[1:]:
        name = block.split()[0]
        if re.search(r"LAYERS M7 V7 M8|RECT V7 ", block):
            v7.add(name)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    lanes = {}
    for name, x, y, orient in re.findall(
            rf"- (\S+) {macro}\b[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        lanes[name] = (int(x) / units, int(y) / units, orient)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    points = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        if net not in points:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", block):
            if via in v7:
                points[net].append((int(x) / units, int(y) / units))
    return die, lanes, points


def to_lane(x, y, origin_x, origin_y, orient, height):
    if orient == "N":
        return x - origin_x, y - origin_y
    if orient == "FS":
        return x - origin_x, origin_y + height - y
    raise SystemExit(f"orientation {orient} is not handled (R0 and MX only)")


def on_pin(x, y, rects):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects)


# The cluster's M8 straps land on each lane's M7 straps through V7 vias.
# Their centres inside a lane are moved into the lane's frame and must lie
# on its M7 pins of the same net. One file per lane holds them as [power]
# sources, with the bumps over the lane.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="cluster layout with its supply grid")
    parser.add_argument("--lef", required=True, help="the lane's LEF")
    parser.add_argument("--macro", default="rdo_lane")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad, um")
    parser.add_argument("--move-pins", type=float, default=0.0, metavar="UM",
                        help="fault injection: moves the lane's M7 supply pins east by this much before the check")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    pins = {net: [(x1 + args.move_pins, y1, x2 + args.move_pins, y2) for x1, y1, x2, y2 in rects]
            for net, rects in pins.items()}
    die, lanes, points = read_def(args.def_file, args.macro)
    if not lanes:
        print(f"FAIL: {args.def_file} places no {args.macro}", file=sys.stderr)
        return 1
    bumps = bump_map(die[2] - die[0], die[3] - die[1], args.pitch, args.pad)
    os.makedirs(args.out_dir, exist_ok=True)
    failed = False
    sets = {}
    for name in sorted(lanes, key=lambda n: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", n)]):
        origin_x, origin_y, orient = lanes[name]
        feeds = {}
        for net in NETS:
            found = []
            for x, y in points[net]:
                if not (origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height):
                    continue
                lane_x, lane_y = to_lane(x, y, origin_x, origin_y, orient, height)
                if not on_pin(lane_x, lane_y, pins[net]):
                    continue
                found.append((round(lane_x, 3), round(lane_y, 3)))
            if not found:
                print(f"FAIL: no {net} feed lands on the M7 pins of {name}", file=sys.stderr)
                failed = True
            feeds[net] = sorted(found)
        over = []
        for x, y, net in bumps:
            if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
                lane_x, lane_y = to_lane(x, y, origin_x, origin_y, orient, height)
                over.append((net, round(lane_x, 3), round(lane_y, 3)))
        sets[name] = (tuple(feeds["VDD"]), tuple(feeds["VSS"]))
        lines = [f"# {name}, {'MX' if orient == 'FS' else 'R0'} at ({origin_x:.3f}, {origin_y:.3f}) um in the cluster",
                 f"# feeds: {len(feeds['VDD'])} VDD, {len(feeds['VSS'])} VSS, V7 via centres on the lane's M7 pins",
                 "# bumps over the lane, in its frame: "
                 + ", ".join(f"{net} ({x:.3f}, {y:.3f})" for net, x, y in sorted(over, key=lambda b: (b[2], b[1]))),
                 "[power]"]
        for net in NETS:
            lines.append(f"sources.{net} = [" + ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in feeds[net]) + "]")
        with open(os.path.join(args.out_dir, f"{name}.toml"), "w") as out:
            out.write("\n".join(lines) + "\n")
        first = min(over, key=lambda b: (b[2], b[1])) if over else None
        print(f"{name} {'MX' if orient == 'FS' else 'R0'}: {len(feeds['VDD'])} VDD and {len(feeds['VSS'])} VSS feeds"
              + (f", first bump {first[0]} at ({first[1]:.3f}, {first[2]:.3f})" if first else ", no bump over it"))
    distinct = len(set(sets.values()))
    print(f"{len(sets)} lanes, {distinct} distinct feed sets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
