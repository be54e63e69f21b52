#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# Bumps stand on a square pitch, in as many columns and rows as fit with the
# whole pad inside the die, centred on it. VDD and VSS alternate in both
# directions, VDD at the south-west corner.
def bump_map(width, height, pitch, pad):
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    x0 = (width - (columns - 1) * pitch) / 2
    y0 = (height - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((round(x0 + column * pitch, 3), round(y0 + row * pitch, 3), net))
    return bumps


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        wires = re.findall(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block)
        for width, x1, y1, x2, y2 in wires:
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append((int(x1) / units, int(width) / units,
                                              min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return die, straps


# A pad is modelled by three points along every strap of its own net whose
# centre line passes under it. These are the [power] sources of sign-off.
def feed_points(bumps, pad, straps, least):
    sources = {"VDD": [], "VSS": []}
    bare = []
    for x, y, net in bumps:
        covered = 0
        for centre, _, low, high in straps.get(net, []):
            if abs(centre - x) > pad / 2 or not low <= y <= high:
                continue
            covered += 1
            for offset in (-pad / 3, 0.0, pad / 3):
                if low <= y + offset <= high:
                    sources[net].append((centre, round(y + offset, 3)))
        if covered < least:
            bare.append((x, y, net, covered))
    return sources, bare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--def", dest="def_file", help="layout with the supply grid; gives the die and the M9 straps")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--least", type=int, default=2, help="straps of its own net that every pad must cover")
    parser.add_argument("--drop-straps-east-of", type=float, metavar="UM",
                        help="fault injection: removes every M9 strap east of this x before the check")
    parser.add_argument("--out", required=True, help="bump map, CSV")
    args = parser.parse_args()
    if bool(args.die) == bool(args.def_file):
        parser.error("give exactly one of --die and --def")

    straps = None
    if args.def_file:
        die, straps = read_def(args.def_file)
        if args.drop_straps_east_of is not None:
            straps = {net: [strap for strap in found if strap[0] <= args.drop_straps_east_of]
                      for net, found in straps.items()}
        width, height = die[2] - die[0], die[3] - die[1]
    else:
        width, height = args.die
    bumps = bump_map(width, height, args.pitch, args.pad)
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["x_um", "y_um", "net", "pad_um"])
        for x, y, net in bumps:
            writer.writerow([f"{x:.3f}", f"{y:.3f}", net, f"{args.pad:g}"])
    count = {net: sum(1 for bump in bumps if bump[2] == net) for net in ("VDD", "VSS")}
    print(f"# {len(bumps)} bumps on {width:.3f} x {height:.3f} um at {args.pitch:g} um: "
          f"{count['VDD']} VDD, {count['VSS']} VSS, pads {args.pad:g} um", file=sys.stderr)
    if straps is None:
        return 0

    for net in ("VDD", "VSS"):
        if not straps.get(net):
            print(f"FAIL: {args.def_file} has no M9 strap on {net}", file=sys.stderr)
            return 1
    sources, bare = feed_points(bumps, args.pad, straps, args.least)
    for x, y, net, covered in bare:
        print(f"FAIL: the {net} pad at ({x:.3f}, {y:.3f}) covers {covered} {net} straps on M9, "
              f"fewer than {args.least}", file=sys.stderr)
    if bare:
        return 1
    print("[power]")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    print(f"# {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
