#!/usr/bin/env python3
import argparse
import array
import bisect
import hashlib
import json
import math
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_drc_macros import TOLERANCE, read_lef_sizes, sram_boxes  # noqa: E402

# The sign-off deck cuts the die into a grid of windows of at most 10 um and
# reads every shape that touches a window grown by 0.6 um.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
KNOWN_RULE = "M4.W.3"


class Unreadable(Exception):
    pass


def fail(text):
    print(f"FAIL  drc_coverage: {text}")
    sys.exit(1)


# GDS
def gds_real(data):
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    value = mantissa * 16.0 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


def read_shapes(path):
    """Micrometres per database unit, and the bounding box of every shape of a flat GDS."""
    data = path.read_bytes()
    unit, kind, width, shapes = None, None, 0, []
    position = 0
    while position + 4 <= len(data):
        length, record = int.from_bytes(data[position:position + 2], "big"), data[position + 2]
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path} breaks off at byte {position}")
        body = data[position + 4:position + length]
        position += length
        if record == 0x03:
            unit = gds_real(body[8:16]) * 1e6
        elif record in (0x08, 0x09, 0x2D):
            kind, width = record, 0
        elif record == 0x0F:
            width = abs(int.from_bytes(body[:4], "big", signed=True))
        elif record == 0x10 and kind:
            values = array.array("i")
            values.frombytes(body)
            if sys.byteorder == "little":
                values.byteswap()
            xs, ys = values[0::2], values[1::2]
            half = width / 2 if kind == 0x09 else 0
            shapes.append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        elif record == 0x11:
            kind = None
        elif record in (0x0A, 0x0B):
            raise Unreadable(f"{path} places cells, and a window is written flat")
        elif record == 0x04:
            break
    if unit is None or not shapes:
        raise Unreadable(f"{path} has no units or no shapes")
    return unit, shapes


def grid(outline):
    left, bottom, right, top = outline
    columns = math.ceil(round(right - left, 6) / WINDOW_UM)
    lines = math.ceil(round(top - bottom, 6) / WINDOW_UM)
    xs = [left + (right - left) * i / columns for i in range(columns + 1)]
    ys = [bottom + (top - bottom) * j / lines for j in range(lines + 1)]
    return xs, ys


def outline_of(path):
    unit, shapes = read_shapes(path)
    return tuple(round(unit * value, 6) for value in (min(s[0] for s in shapes), min(s[1] for s in shapes),
                                            max(s[2] for s in shapes), max(s[3] for s in shapes)))


def best_band(lows, highs, edges):
    """The band of the grid whose grown span touches the most shapes, or None on a tie."""
    lows, highs = sorted(lows), sorted(highs)
    counts = []
    for low, high in zip(edges, edges[1:]):
        beyond = len(lows) - bisect.bisect_right(lows, high + MARGIN_UM)
        before = bisect.bisect_left(highs, low - MARGIN_UM)
        counts.append(len(lows) - beyond - before)
    best = max(counts)
    return counts.index(best) if counts.count(best) == 1 else None


def place_window(path, outline):
    """(column, line) of the grid square that a window file was cut around.

    Every shape in the file touches the grown square except the one tap cell
    that the deck adds for the latch-up rule, so the square whose grown span
    touches the most shapes, along each axis, is the window.
    """
    unit, shapes = read_shapes(path)
    shapes = [tuple(unit * value for value in shape) for shape in shapes]
    left, bottom, right, top = outline
    if any(s[0] < left - TOLERANCE or s[1] < bottom - TOLERANCE or s[2] > right + TOLERANCE or s[3] > top + TOLERANCE
           for s in shapes):
        raise Unreadable(f"{path} holds shapes outside the die outline {outline}")
    xs, ys = grid(outline)
    column = best_band([s[0] for s in shapes], [s[2] for s in shapes], xs)
    line = best_band([s[1] for s in shapes], [s[3] for s in shapes], ys)
    if column is None or line is None:
        raise Unreadable(f"{path} fits more than one square of the grid")
    return path.stem, column, line


# RUN FOLDERS
class Run:
    def __init__(self, folder, jobs):
        self.folder = Path(folder)
        self.name = self.folder.name
        report_path = self.folder / "report.json"
        if not self.folder.is_dir():
            fail(f"{self.folder} is not a folder")
        if not report_path.is_file():
            fail(f"{self.folder} has no report.json")
        try:
            report = json.loads(report_path.read_text())
            self.top = report["top"]
            self.inputs = set(report.get("inputs", {}).values())
            drc = report["checks"]["drc"]
            self.status = drc["status"]
            self.seconds = drc["seconds"]
            self.judged = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/")}
            self.figures = {name: figure["value"] for name, figure in drc["figures"].items()}
            notes = list(drc["notes"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{report_path} can't be read ({error!r})")
        self.total = None
        self.drawn = None
        for note in notes:
            match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
            if match:
                self.drawn, self.total = int(match.group(1)), int(match.group(2))
        self.read_windows(jobs)
        self.read_markers()

    def read_windows(self, jobs):
        drc = self.folder / "drc"
        files = sorted(drc.glob("window*.gds"), key=lambda path: int(path.stem[len("window"):]))
        kept = drc / "windows.txt"
        if files:
            try:
                self.outline = outline_of(files[0])
                with ProcessPoolExecutor(jobs) as pool:
                    placed = list(pool.map(place_window, files, [self.outline] * len(files)))
            except Unreadable as error:
                fail(str(error))
        elif kept.is_file():
            placed = []
            for number, line in enumerate(kept.read_text().splitlines(), 1):
                words = line.split()
                try:
                    if words[0] == "outline":
                        self.outline = tuple(float(word) for word in words[1:5])
                    else:
                        placed.append((words[0], int(words[1]), int(words[2])))
                except (IndexError, ValueError):
                    fail(f"line {number} of {kept} can't be read: {line}")
            if not hasattr(self, "outline"):
                fail(f"{kept} gives no outline")
        else:
            fail(f"{drc} holds no window files and no windows.txt")
        self.placed = placed
        self.windows = {(column, line) for _, column, line in placed}
        xs, ys = grid(self.outline)
        self.grid = (len(xs) - 1, len(ys) - 1)
        squares = self.grid[0] * self.grid[1]
        if len(self.windows) != len(placed):
            fail(f"{self.name}: two window files lie on the same square")
        if self.total is None:
            self.drawn, self.total = squares, squares
        if squares != self.total or len(placed) != self.drawn:
            fail(f"{self.name}: read {len(placed)} windows of a grid of {squares}, "
                 f"and the report gives {self.drawn} of {self.total}")

    def read_markers(self):
        path = self.folder / "drc" / "violations.txt"
        if not path.is_file():
            fail(f"{self.folder} has no drc/violations.txt")
        self.markers = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    if len(words) != 5:
                        raise ValueError
                    self.markers.append((words[0], *(float(word) for word in words[1:])))
                except ValueError:
                    fail(f"line {number} of {path} can't be read: {line.strip()}")
        # The deck keeps only markers that touch a window it ran, so one that
        # touches none of the squares read here means the windows were misread.
        xs, ys = grid(self.outline)
        for rule, x1, y1, x2, y2 in self.markers:
            columns = range(max(bisect.bisect_left(xs, min(x1, x2)) - 1, 0), bisect.bisect_right(xs, max(x1, x2)))
            lines = range(max(bisect.bisect_left(ys, min(y1, y2)) - 1, 0), bisect.bisect_right(ys, max(y1, y2)))
            if not any((column, line) in self.windows for column in columns for line in lines):
                fail(f"{self.name}: the marker {rule} {x1} {y1} {x2} {y2} touches none of the windows read")
        stock = sum(1 for marker in self.markers if marker[0] not in self.judged)
        judged = len(self.markers) - stock
        if (stock, judged) != (self.figures.get("drc_stock_markers"), self.figures.get("drc_violations")):
            fail(f"{path} holds {stock} stock and {judged} judged markers, and the report gives "
                 f"{self.figures.get('drc_stock_markers')} and {self.figures.get('drc_violations')}")

    def keep(self, destination):
        destination = Path(destination)
        (destination / "drc").mkdir(parents=True, exist_ok=True)
        shutil.copy2(self.folder / "report.json", destination / "report.json")
        for path in [self.folder / "drc" / "violations.txt", self.folder / "drc" / "deck.drc",
                     *(self.folder / "drc").glob("window*.log*")]:
            shutil.copy2(path, destination / "drc" / path.name)
        lines = ["outline " + " ".join(str(value) for value in self.outline)]
        lines += [f"{name} {column} {line}" for name, column, line in self.placed]
        (destination / "drc" / "windows.txt").write_text("\n".join(lines) + "\n")


# MARKER CLASSES
def over(marker, boxes):
    _, x1, y1, x2, y2 = marker
    return any(bx1 - TOLERANCE <= min(x1, x2) and max(x1, x2) <= bx2 + TOLERANCE
               and by1 - TOLERANCE <= min(y1, y2) and max(y1, y2) <= by2 + TOLERANCE
               for _, bx1, by1, bx2, by2 in boxes)


def sort_markers(run, srams):
    classes = {"stock": {}, "known": {}, "other": {}}
    for marker in run.markers:
        rule = marker[0]
        if rule not in run.judged:
            kind = "stock"
        elif srams and rule == KNOWN_RULE and over(marker, srams):
            kind = "known"
        else:
            kind = "other"
        classes[kind].setdefault(rule, []).append(marker[1:])
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders (--out) of one design, or copies kept with --keep")
    parser.add_argument("--top-def", help="routed DEF of the cluster, for the SRAMs inside its lanes")
    parser.add_argument("--lane-def", help="routed DEF of the lane")
    parser.add_argument("--lane-master", default="rdo_lane")
    parser.add_argument("--lef", nargs="+", help="LEFs of the SRAMs")
    parser.add_argument("--keep", help="copy the one run's report, markers and window list to this folder")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = [Run(folder, args.jobs) for folder in args.runs]
    if len({run.top for run in runs}) > 1:
        fail("the runs check different designs: " + ", ".join(sorted({run.top for run in runs})))
    if len({(run.outline, run.grid) for run in runs}) > 1:
        fail("the runs read different die outlines")
    if args.keep:
        if len(runs) != 1:
            fail("--keep takes one run")
        runs[0].keep(args.keep)

    # SRAMS INSIDE THE LANES
    srams = []
    if args.top_def:
        if not (args.lane_def and args.lef):
            fail("--top-def needs --lane-def and --lef")
        digest = hashlib.sha256(Path(args.top_def).read_bytes()).hexdigest()
        for run in runs:
            if digest not in run.inputs:
                fail(f"{args.top_def} is not the DEF that {run.name} checked")
        srams = sram_boxes(args.top_def, args.lane_def, args.lane_master, read_lef_sizes(args.lef))

    # WINDOWS
    top, columns, lines = runs[0].top, *runs[0].grid
    left, bottom, right, upper = runs[0].outline
    width, height = (right - left) / columns, (upper - bottom) / lines
    squares = columns * lines
    print(f"{top}: die {right - left:g} x {upper - bottom:g} um, {columns} x {lines} = {squares} windows "
          f"of {width:.3f} x {height:.3f} um")
    union = set()
    for run in runs:
        union |= run.windows
        print(f"  {run.name:<20} {len(run.windows):>6} windows ({100 * len(run.windows) / squares:.1f}%), "
              f"drc {run.status}, {run.seconds:.0f} s")
    area = len(union) * width * height
    print(f"  union of {len(runs)} runs: {len(union)} of {squares} windows ({100 * len(union) / squares:.1f}%), "
          f"{area:.0f} of {(right - left) * (upper - bottom):.0f} um2 "
          f"({100 * area / ((right - left) * (upper - bottom)):.1f}%)")

    # MARKERS
    if srams:
        print(f"known row: {KNOWN_RULE} over the {len(srams)} SRAMs inside the lanes")
    else:
        print("known row: none at this level")
    sorted_runs = [sort_markers(run, srams) for run in runs]
    titles = {"stock": "stock rules", "known": f"{KNOWN_RULE} over the SRAMs", "other": "other"}
    print(f"{'rule':<24}{'class':<22}" + "".join(f"{run.name:>16}" for run in runs) + f"{'union':>16}")
    for kind in ("stock", "known", "other"):
        for rule in sorted({rule for classes in sorted_runs for rule in classes[kind]}):
            found = [classes[kind].get(rule, []) for classes in sorted_runs]
            print(f"{rule:<24}{titles[kind]:<22}" + "".join(f"{len(each):>16}" for each in found)
                  + f"{len(set().union(*found)):>16}")
    others = sorted({(rule, *box) for classes in sorted_runs for rule, boxes in classes["other"].items() for box in boxes})
    for rule, x1, y1, x2, y2 in others[:20]:
        print(f"  other: {rule} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})")
    if len(others) > 20:
        print(f"  other: {len(others) - 20} more")
    print(f"{len(others)} distinct markers outside the stock rules and the known row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
