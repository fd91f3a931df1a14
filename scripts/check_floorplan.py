#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
    "lef/fakeregfile_128x64.lef",
]

TARGETS = {
    "polar_engine": {
        "utilization": (53.0, 3.0),
        "top_layer": "M6",
        "macro_orients": {"R0", "MX", "MY"},
        "pin_channel_um": 9.5,
        "pin_edges": [("chain_in_*", "north", {"M5"}), ("chain_out_*", "south", {"M5"}),
                      ("*", "east", {"M4", "M6"})],
        "clock_pin": ("clk", "east", "M6", 0.0),
        "scan_bits": [0, 1],
        "m6_top_share": 3,
        "m6_strap_free": 0.60,
    },
    "pdcch_decoder": {
        "top_layer": "M7",
        "engine_orients": {"west": "R0", "east": "R180"},
        "engine_channel_um": 12.0,
        "pin_edges": [("clk", "north", None), ("rst_n", "north", None), ("llr_*", "north", None),
                      ("dci_*", "south", None), ("axi_*", "south", None), ("scan_*", "south", None)],
        "clock_pin": ("clk", "north", "M7", 0.064),
        "scan_bits": [16, 17],
        "sync_first": ["*reset_sync*stage1*"],
    },
}

CHAIN_BALANCE = 0.10
SCAN_PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
# The top holds each scan input and output low outside scan mode by an AND gate with scan_mode (its
# test_gate cells); in scan mode the gate passes the chain, so a chain is followed through an AND2 whose
# other input comes from the scan_mode port, through buffers only.
SCAN_GATE = re.compile(r"^AND2")
SCAN_MODE_PORT = "scan_mode"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(block_name):
    path = os.path.join(ROOT, "flow", block_name, "config.mk")
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), path)
    else:
        db = odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), distances


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def check_utilization(report, block, targets, um):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight() / um / um
    utilization = 100.0 * used / core_area
    target, margin = targets["utilization"]
    report.check(abs(utilization - target) <= margin, "utilization",
                 f"{utilization:.1f}% of {core_area:.0f} um2 (target {target:.0f} +- {margin:.0f})")


def check_layers(report, block, targets, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(targets["top_layer"])
    flow_top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(flow_top == targets["top_layer"], "routing layers",
                 f"MAX_ROUTING_LAYER {flow_top or 'unset'} (target {targets['top_layer']})")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                high.append(bterm.getName())
    report.check(not high, "pin layers",
                 f"{len(high)} above {targets['top_layer']}" + (f" ({', '.join(high[:5])})" if high else ""))


def check_pins(report, block, targets, um):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if not boxes:
            unplaced.append(name)
            continue
        for pattern, edge, layers in targets["pin_edges"]:
            if fnmatch.fnmatchcase(name, pattern):
                break
        else:
            continue
        for box in boxes:
            side, _ = edge_of(box, die)
            layer = box.getTechLayer().getName()
            if side != edge or (layers and layer not in layers):
                wrong.append(f"{name} on {side} {layer}")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} without a pin shape")
    report.check(not wrong, "pin sides", f"{len(wrong)} misplaced" + (f" ({', '.join(wrong[:5])})" if wrong else ""))

    name, edge, layer, tolerance = targets["clock_pin"]
    bterm = block.findBTerm(name)
    boxes = list(pin_boxes(bterm)) if bterm else []
    if not boxes:
        report.check(False, "clock pin", f"{name} not placed")
        return
    box = boxes[0]
    side, _ = edge_of(box, die)
    if edge in ("east", "west"):
        centre, middle = (box.yMin() + box.yMax()) / 2, (die.yMin() + die.yMax()) / 2
    else:
        centre, middle = (box.xMin() + box.xMax()) / 2, (die.xMin() + die.xMax()) / 2
    passed = side == edge and abs(centre - middle) <= tolerance * um and box.getTechLayer().getName() == layer
    report.check(passed, "clock pin",
                 f"{name} on {side} {box.getTechLayer().getName()}, {(centre - middle) / um:+.3f} um from the midpoint")


def macro_pin_side(inst):
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(report, block, targets, settings, um):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    core = block.getCoreArea()
    bad_orient = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in targets["macro_orients"]]
    report.check(bool(macros) and not bad_orient, "macro orientation",
                 f"{len(macros)} macros, {len(bad_orient)} rotated" + (f" ({', '.join(bad_orient[:3])})" if bad_orient else ""))

    outside = [m.getName() for m in macros
               if not (core.xMin() <= m.getBBox().xMin() and m.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= m.getBBox().yMin() and m.getBBox().yMax() <= core.yMax())]
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER")]
    report.check(not outside and not loose, "macro placement",
                 f"{len(outside)} outside the core, {len(loose)} not fixed")

    halo = float(settings.get("MACRO_ROWS_HALO_X", "0")) * um
    channel_width = targets["pin_channel_um"] * um
    cells = [inst.getBBox() for inst in block.getInsts() if not is_macro(inst) and inst.isPlaced()]
    cell_boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in cells]
    boxes = {m.getName(): m.getBBox() for m in macros}
    in_halo = 0
    narrow = []
    filled = []
    for macro in macros:
        box = boxes[macro.getName()]
        keepout = (box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1)
        in_halo += sum(1 for cell in cell_boxes if overlaps(cell, keepout))

        side = macro_pin_side(macro)
        if side == "east":
            channel = (box.xMax(), box.yMin(), box.xMax() + channel_width, box.yMax())
        elif side == "west":
            channel = (box.xMin() - channel_width, box.yMin(), box.xMin(), box.yMax())
        else:
            narrow.append(f"{macro.getName()} pins face {side}")
            continue
        for other in macros:
            if other is not macro:
                ob = boxes[other.getName()]
                if overlaps(channel, (ob.xMin(), ob.yMin(), ob.xMax(), ob.yMax())):
                    narrow.append(macro.getName())
        inside = sum(1 for cell in cell_boxes if overlaps(cell, channel))
        if inside:
            filled.append(f"{macro.getName()} ({inside})")
    report.check(in_halo == 0, "macro keep-out", f"{in_halo} cells within {halo / um:.1f} um of a macro")
    report.check(not narrow, "pin channels",
                 f"{len(narrow)} narrower than {targets['pin_channel_um']} um" + (f" ({', '.join(narrow[:3])})" if narrow else ""))
    report.check(not filled, "pin channels free", f"{len(filled)} holding cells" + (f" ({', '.join(filled[:3])})" if filled else ""))


def check_m6_tracks(report, block, targets, um):
    tech = block.getDataBase().getTech()
    m6 = tech.findLayer("M6")
    grid = block.findTrackGrid(m6)
    if grid is None:
        report.check(False, "M6 tracks", "no M6 track grid")
        return
    tracks = list(grid.getGridY())
    blocked = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m6:
            blocked.append((box.yMin(), box.yMax()))
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer() == m6:
                    straps.append((wire.yMin(), wire.yMax()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if box.getTechLayer() == m6:
                straps.append((box.yMin(), box.yMax()))
    spacing = int(round(0.032 * um))
    half = int(round(0.016 * um))

    def hit(y, spans, gap):
        return any(y + half + gap > low and y - half - gap < high for low, high in spans)

    share = targets["m6_top_share"]
    kept = sum(1 for index, y in enumerate(tracks) if index % share == 0 and hit(y, blocked, 0))
    reserved = sum(1 for index, y in enumerate(tracks) if index % share == 0 and not hit(y, straps, spacing))
    report.check(reserved > 0 and kept == reserved, "M6 tracks for the top",
                 f"{kept} of {reserved} top tracks clear of straps and pins blocked to the engine, one in {share}")

    engine_tracks = [y for index, y in enumerate(tracks) if index % share != 0]
    free = sum(1 for y in engine_tracks if not hit(y, straps, spacing))
    fraction = free / len(engine_tracks) if engine_tracks else 0.0
    report.check(fraction >= targets["m6_strap_free"], "M6 strap share",
                 f"{100 * fraction:.0f}% of the engine's M6 tracks free of straps (at least {100 * targets['m6_strap_free']:.0f}%)")


def from_scan_mode(net, depth=0):
    """Whether a net is the scan_mode port's, directly or through buffers."""
    if net is None or depth > 8:
        return False
    if any(bterm.getName() == SCAN_MODE_PORT for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
            inputs = [i for i in iterm.getInst().getITerms() if i.isInputSignal()]
            return len(inputs) == 1 and from_scan_mode(inputs[0].getNet(), depth + 1)
    return False


def scan_gate(inst, iterm):
    """Whether inst is an AND2 that passes iterm's net while scan_mode is high."""
    if not SCAN_GATE.match(inst.getMaster().getName()):
        return False
    others = [i for i in inst.getITerms() if i.isInputSignal() and i.getMTerm().getName() != iterm.getMTerm().getName()]
    return len(others) == 1 and from_scan_mode(others[0].getNet())


def follow(net, seen):
    """Scan inputs and output ports that a net reaches, through buffers, inverters and scan_mode gates."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
            sinks.append(inst)
        elif (SCAN_PASS_THROUGH.match(master) or scan_gate(inst, iterm)) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    sinks.extend(follow(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            sinks.append(bterm)
    return sinks


def check_scan(report, block, targets, sync_patterns):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    other = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL|SDF[^H])", inst.getMaster().getName())]
    report.check(not other, "full scan", f"{len(flops)} scan flops, {len(other)} other flops")

    lengths = []
    problems = []
    visited = set()
    for bit in targets["scan_bits"]:
        port = block.findBTerm(f"scan_in[{bit}]")
        net = port.getNet() if port else None
        length = 0
        end = None
        while net is not None:
            sinks = [s for s in follow(net, set()) if not isinstance(s, odb.dbBTerm) or s.getName() == f"scan_out[{bit}]"]
            flop_sinks = [s for s in sinks if isinstance(s, odb.dbInst)]
            if any(isinstance(s, odb.dbBTerm) for s in sinks):
                break
            if len(flop_sinks) != 1:
                problems.append(f"chain {bit} splits or stops after {length} flops")
                break
            flop = flop_sinks[0]
            if flop.getName() in visited:
                problems.append(f"chain {bit} loops at {flop.getName()}")
                break
            visited.add(flop.getName())
            length += 1
            end = flop
            net = flop.findITerm("QN").getNet()
        else:
            problems.append(f"chain {bit} has no scan_in net")
        if end is not None and any(fnmatch.fnmatchcase(end.getName(), p) for p in sync_patterns):
            problems.append(f"chain {bit} ends on {end.getName()}")
        lengths.append(length)

    report.check(not problems and len(lengths) == len(targets["scan_bits"]) and min(lengths) > 0,
                 "scan chains", f"lengths {lengths}" + (f" ({'; '.join(problems)})" if problems else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_BALANCE, "scan balance",
                     f"{100 * spread:.1f}% between the longest and shortest chain (at most {100 * CHAIN_BALANCE:.0f}%)")
    stitched = len(visited)
    report.check(stitched == len(flops), "scan coverage", f"{stitched} of {len(flops)} scan flops on the chains")


def check_engines(report, block, targets, um):
    engines = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "polar_engine"),
                     key=lambda inst: inst.getName())
    if len(engines) != 8:
        report.check(False, "engines", f"{len(engines)} engine instances")
        return
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    wrong = []
    rows = {"west": [], "east": []}
    for inst in engines:
        box = inst.getBBox()
        side = "west" if (box.xMin() + box.xMax()) / 2 < centre_x else "east"
        rows[side].append(box)
        if inst.getOrient() != targets["engine_orients"][side]:
            wrong.append(f"{inst.getName()} {inst.getOrient()} in the {side} row")
    report.check(not wrong, "engine orientation", f"{len(wrong)} wrong" + (f" ({', '.join(wrong)})" if wrong else ""))

    widest = 0.0
    for side, boxes in rows.items():
        boxes.sort(key=lambda b: b.yMin())
        for lower, upper in zip(boxes, boxes[1:]):
            widest = max(widest, (upper.yMin() - lower.yMax()) / um)
    report.check(widest <= targets["engine_channel_um"], "engine channels",
                 f"widest {widest:.2f} um (at most {targets['engine_channel_um']} um)")

    xs = [b.xMin() for r in rows.values() for b in r] + [b.xMax() for r in rows.values() for b in r]
    ys = [b.yMin() for r in rows.values() for b in r] + [b.yMax() for r in rows.values() for b in r]
    offset_x = ((min(xs) + max(xs)) / 2 - centre_x) / um
    offset_y = ((min(ys) + max(ys)) / 2 - centre_y) / um
    report.check(abs(offset_x) < 1.0 and abs(offset_y) < 1.0, "engines centred",
                 f"{offset_x:+.2f} um, {offset_y:+.2f} um from the die centre")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--sync", action="append", default=[],
                        help="name pattern of a synchronizer's first stage, which no chain may end on")
    parser.add_argument("layout", help="placed .odb, or .def read with the platform LEFs")
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        print(f"FAIL input: {args.layout} is missing")
        sys.exit(1)
    targets = TARGETS[args.block]
    settings = read_settings(args.block)
    db, block = load(args.layout)
    um = block.getDbUnitsPerMicron()
    report = Report()

    if "utilization" in targets:
        check_utilization(report, block, targets, um)
    check_layers(report, block, targets, settings)
    check_pins(report, block, targets, um)
    if "macro_orients" in targets:
        check_macros(report, block, targets, settings, um)
    if "m6_top_share" in targets:
        check_m6_tracks(report, block, targets, um)
    if "engine_orients" in targets:
        check_engines(report, block, targets, um)
    check_scan(report, block, targets, args.sync + targets.get("sync_first", []))

    print(f"{'FAIL' if report.failures else 'PASS'} {args.block}: {report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
