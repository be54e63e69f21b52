#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # OpenROAD's Python has odb; the script starts itself again inside it.
    os.execvp("openroad", ["openroad", "-no_splash", "-python", os.path.abspath(__file__), *sys.argv[1:]])

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]

# MACRO PLAN
# instance pattern, master, orientation, column ("west", "east", "south")
MACROS = [
    ("u_fwd_tile_0", "fakeregfile_64x64", "MY", "west"),
    ("u_fwd_tile_1", "fakeregfile_64x64", "MY", "west"),
    ("u_kernel_fwd", "fakeram_256x128", "MY", "west"),
    ("u_inv_tile_0", "fakeregfile_64x64", "R0", "east"),
    ("u_inv_tile_1", "fakeregfile_64x64", "R0", "east"),
    ("u_kernel_inv", "fakeram_256x128", "R0", "east"),
    ("u_result", "fakeram_256x64", "MY", "south"),
]
PIN_GROUPS = ["job_*", "load_*", "clk", "rst_n", "rpt_*", "fetch_*", "out_*", "idle", "scan_*"]
CHAINS = 4
SIGNAL_TOP = "M6"
PIN_LAYER = "M5"

failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def load(def_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(platform, lef))
    if odb.read_def(db.getTech(), def_path) is None:
        raise SystemExit(f"FAIL  read: {def_path} could not be read")
    return db, db.getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_filler(inst):
    return re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()) is not None


# SETTINGS
def check_settings(settings):
    verdict("layers/flow", settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP,
            f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the lane routes on M1 to {SIGNAL_TOP}")


# UTILIZATION
def check_utilization(block, dbu, settings, stage):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        if is_filler(inst):
            continue
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight() / dbu / dbu
    share = used / core_area
    target = float(settings.get("LANE_TARGET_UTIL", "0.54"))
    low, high = (0.40, target) if stage == "placed" else (target - 0.02, target + 0.02)
    verdict("utilization", low <= share <= high,
            f"{100 * share:.1f}% of the {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core, "
            f"wanted {100 * low:.0f}% to {100 * high:.0f}% at this stage")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    wanted = float(settings.get("LANE_ASPECT", "1.6"))
    verdict("aspect", abs(aspect - wanted) <= 0.05, f"height over width {aspect:.3f}, wanted {wanted}")


# MACROS
def find_macro(block, pattern, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master and pattern in inst.getName()]
    return found[0] if len(found) == 1 else None


def check_macros(block, dbu, settings):
    core = box_um(block.getCoreArea(), dbu)
    site = block.getRows()[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    core_box = block.getCoreArea()
    places = {}
    for pattern, master, orient, column in MACROS:
        inst = find_macro(block, pattern, master)
        if inst is None:
            verdict(f"macros/{pattern}", False, f"no single {master} instance matches {pattern}")
            continue
        box = box_um(inst.getBBox(), dbu)
        places[pattern] = box
        raw = inst.getBBox()
        on_grid = (raw.xMin() - core_box.xMin()) % site_width == 0 and (raw.yMin() - core_box.yMin()) % row_height == 0
        verdict(f"macros/{pattern}/orientation", inst.getOrient() == orient, f"{inst.getOrient()}, wanted {orient}")
        verdict(f"macros/{pattern}/grid", on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                f"at ({box[0]:.3f}, {box[1]:.3f}), {inst.getPlacementStatus()}, on the site and row grid: {on_grid}")
        if column == "west":
            verdict(f"macros/{pattern}/place", abs(box[0] - core[0]) < 0.01, f"west edge at {box[0]:.3f}, core's at {core[0]:.3f}")
        elif column == "east":
            verdict(f"macros/{pattern}/place", abs(box[2] - core[2]) < site_width / dbu,
                    f"east edge at {box[2]:.3f}, core's at {core[2]:.3f}")
        else:
            centre = (box[0] + box[2]) / 2
            gap = box[1] - core[1]
            verdict(f"macros/{pattern}/place", abs(centre - (core[0] + core[2]) / 2) <= 0.5 and 5.0 <= gap <= 20.0,
                    f"centre {centre:.3f} against the core's {(core[0] + core[2]) / 2:.3f}, {gap:.2f} um above its south edge")
    if len(places) != len(MACROS):
        return
    for column in (["u_fwd_tile_0", "u_fwd_tile_1", "u_kernel_fwd"], ["u_inv_tile_0", "u_inv_tile_1", "u_kernel_inv"]):
        stacked = all(0 <= places[upper][1] - places[lower][3] <= 0.5 for lower, upper in zip(column, column[1:]))
        verdict(f"macros/{column[0]}/column", stacked and places[column[0]][1] - core[1] <= 15.0,
                f"{' / '.join(column)} from {places[column[0]][1]:.2f} to {places[column[-1]][3]:.2f} um")
    mirrored = all(abs(places[west][1] - places[east][1]) < 0.01 for west, east in
                   [("u_fwd_tile_0", "u_inv_tile_0"), ("u_fwd_tile_1", "u_inv_tile_1"), ("u_kernel_fwd", "u_kernel_inv")])
    verdict("macros/mirrored", mirrored, "the east column stands at the west column's heights")


# KEEP-OUTS
def check_keepouts(block, dbu, settings, stage):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    blockages = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        halo = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01]
        overlap = lambda other: other[0] < halo[2] and halo[0] < other[2] and other[1] < halo[3] and halo[1] < other[3]
        crossing = sum(overlap(row) for row in rows)
        verdict(f"keepout/{inst.getName()}/rows", crossing == 0, f"{crossing} rows within {halo_x} x {halo_y} um of the macro")
        covered = any(blk[0] <= halo[0] and blk[1] <= halo[1] and blk[2] >= halo[2] and blk[3] >= halo[3] for blk in blockages)
        verdict(f"keepout/{inst.getName()}/blockage", covered,
                "a placement blockage " + ("covers" if covered else "does not cover") + " the macro and its halo")
        inside = 0
        for cell in block.getInsts():
            if is_macro(cell) or not cell.isPlaced():
                continue
            other = box_um(cell.getBBox(), dbu)
            if stage == "routed":
                inside += overlap(other)
            else:
                x, y = (other[0] + other[2]) / 2, (other[1] + other[3]) / 2
                inside += box[0] < x < box[2] and box[1] < y < box[3]
        if stage == "routed":
            verdict(f"keepout/{inst.getName()}/cells", inside == 0, f"{inside} cells in its halo")
        else:
            print(f"note  keepout/{inst.getName()}/cells: {inside} cells centred on it before legalization, not judged")


# PINS
def check_pins(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    spans = {}
    off_edge = []
    wrong_layer = []
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            off_edge.append(bterm.getName())
            continue
        for box in boxes:
            if abs(box.yMin() / dbu - die[1]) > 0.001:
                off_edge.append(bterm.getName())
            if box.getTechLayer().getName() != PIN_LAYER:
                wrong_layer.append(bterm.getName())
        name = bterm.getName()
        group = next((g for g in PIN_GROUPS if re.fullmatch(g.replace("*", ".*"), name)), None)
        if group is None:
            off_edge.append(name)
            continue
        x = boxes[0].xMin() / dbu
        low, high = spans.get(group, (x, x))
        spans[group] = (min(low, x), max(high, x))
    verdict("pins/south", not off_edge, f"{len(off_edge)} signal pins off the south edge or out of the groups {off_edge[:5]}")
    verdict("pins/layer", not wrong_layer, f"{len(wrong_layer)} pins off {PIN_LAYER} {wrong_layer[:5]}")
    present = [group for group in PIN_GROUPS if group in spans]
    ordered = len(present) == len(PIN_GROUPS) and all(spans[a][1] < spans[b][0] for a, b in zip(present, present[1:]))
    verdict("pins/order", ordered, "west to east: " + " ".join(present))
    if "clk" in spans:
        centre = (die[0] + die[2]) / 2
        verdict("pins/clock", abs(spans["clk"][0] - centre) <= 1.0, f"clk at {spans['clk'][0]:.3f}, die centre {centre:.3f}")


# SCAN
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")


def fanout(net, seen=None):
    """The loads and ports of a net, through buffers and inverters, which repair puts in."""
    seen = seen if seen is not None else set()
    loads, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if REPEATER.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = inst.findITerm("Y").getNet()
            if out is not None:
                more_loads, more_ports = fanout(out, seen)
                loads += more_loads
                ports += more_ports
        elif not REPEATER.match(inst.getMaster().getName()):
            loads.append(iterm)
    return loads, ports


def check_scan(block, stage):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            verdict(f"scan/chain{index}", False, f"no port scan_in[{index}]")
            continue
        net, length, end = port.getNet(), 0, None
        while net is not None and end is None:
            loads, ports = fanout(net)
            following = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            outputs = [name for name in ports if name.startswith("scan_out")]
            if outputs:
                end = outputs[0]
            elif len(following) != 1 or following[0].getInst().getName() in seen:
                break
            else:
                inst = following[0].getInst()
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
        ok = end == f"scan_out[{index}]" and length > 0
        verdict(f"scan/chain{index}", ok, f"scan_in[{index}] reaches {end} through {length} flops")
        lengths.append(length)
    verdict("scan/count", len(lengths) == CHAINS and len(seen) == len(flops),
            f"{len(lengths)} chains hold {len(seen)} of {len(flops)} scan flops")
    scan_en = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getName() for iterm in fanout(scan_en.getNet())[0]
               if iterm.getMTerm().getName() == "SE"} if scan_en else set()
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    missing = [name for name in list(flops) + gates if name not in enabled]
    verdict("scan/enable", not missing, f"scan_en reaches the SE pin of {len(enabled)} flops and clock gates, misses {len(missing)}")


# ROUTING LAYERS
def check_wires(block, tech):
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above.add(net.getName())
                break
    verdict("layers/wires", not above, f"{len(above)} signal nets above {SIGNAL_TOP} {sorted(above)[:5]}")


def check_supply(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    verdict("supply/pins", not unconnected, f"{len(unconnected)} supply pins off their supply net {unconnected[:5]}")
    for kind in ("POWER", "GROUND"):
        nets = [net for net in block.getNets() if net.getSigType() == kind]
        wired = [net for net in nets if any(True for _ in net.getSWires())]
        verdict(f"supply/{kind.lower()}", len(nets) == 1 and len(wired) == 1,
                f"{len(nets)} {kind.lower()} nets, {len(wired)} with grid wires")


# FAULT
def move_macro(def_path, out_path, pattern, dx, dy):
    text = open(def_path).read()
    match = re.search(rf"^\s*-\s+(\S*{re.escape(pattern)}\S*)\s+\S+[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"no component matches {pattern}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    moved = f"( {int(match[2]) + round(dx * units)} {int(match[3]) + round(dy * units)} )"
    start, end = match.span(2)[0], match.span(3)[1]
    start = text.rindex("(", 0, start)
    end = text.index(")", end) + 1
    open(out_path, "w").write(text[:start] + moved + text[end:])
    print(f"moved {match[1]} by ({dx}, {dy}) um into {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the lane's DEF")
    parser.add_argument("--config", default="flow/lane/config.mk", help="the flow's settings")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--move-macro", nargs=3, metavar=("PATTERN", "DX", "DY"), help="write a copy with one macro moved, and stop")
    parser.add_argument("--out", help="the moved copy")
    args = parser.parse_args()
    if args.move_macro:
        pattern, dx, dy = args.move_macro
        move_macro(args.def_path, args.out, pattern, float(dx), float(dy))
        return 0

    settings = flow_settings(args.config)
    db, block = load(args.def_path)
    dbu = block.getDbUnitsPerMicron()
    check_settings(settings)
    check_utilization(block, dbu, settings, args.stage)
    check_macros(block, dbu, settings)
    check_keepouts(block, dbu, settings, args.stage)
    check_pins(block, dbu)
    check_scan(block, args.stage)
    check_supply(block)
    if args.stage == "routed":
        check_wires(block, db.getTech())
    print(f"check_floorplan: {len(failures)} failed" + (f": {' '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    # OpenROAD's Python prints a traceback for SystemExit, so the code is passed on directly.
    code = main()
    sys.stdout.flush()
    os._exit(code)
