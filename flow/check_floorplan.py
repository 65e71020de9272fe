"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -no_splash flow/check_floorplan.py build/LEVEL/05_place.odb [...]
"""
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

# targets of each level
TARGETS = {
    "kpc_tile": {
        "utilization": 0.58,
        "placed_growth": 1.085,
        "max_layer": "M6",
        "signal_sides": {"*": "south"},
        "chains": 1,
    },
    "kpc_engine": {
        "utilization": 0.52,
        "placed_growth": 1.0,
        "max_layer": "M7",
        "signal_sides": {
            "nbr_*": "west", "res_*": "east", "wgt_*": "south centre",
            "cfg_*": "north centre", "clk": "north centre", "rst_n": "north centre", "scan_*": "north",
        },
        "chains": 9,
    },
}
# the same band as scripts/utilization.tcl, which holds the routed levels to the target; the tile's cells grow by
# about 8.5% from placement to the routed layout, from the clock tree, repair and hold buffers
UTILIZATION_TOLERANCE = 0.03
ASPECT_RANGE = (1.8, 2.2)
MIN_HALO_UM = 2.0
MAX_CHANNEL_UM = 10.0
UPRIGHT = {"R0", "MX", "MY", "R180"}
SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")


class Report:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def check(self, passed, what):
        print(f"{'pass' if passed else 'FAIL'}  {what}")
        if not passed:
            self.faults.append(what)


def flow_settings(level):
    settings = {}
    config = Path("flow") / level / "config.tcl"
    for line in config.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def boxes_gap(a, b):
    """Distance between two boxes in DBU, 0 where they touch or overlap."""
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return (dx * dx + dy * dy) ** 0.5


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_outline(block, macros, cells, targets, growth, report, um):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = (cell_area + macro_area) / core_area
    # a placed level still lacks the growth that the tree and repair add before the routed target
    target = targets["utilization"] / growth
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% (cells and taps {cell_area / um / um:.0f} um2, macros "
                 f"{macro_area / um / um:.0f} um2, core {core_area / um / um:.0f} um2), placed target "
                 f"{100 * target:.1f}% ({100 * targets['utilization']:.0f}% after a growth of {growth})")
    aspect = core.dx() / core.dy()
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {core.dx() / um:.1f} x {core.dy() / um:.1f} um, aspect {aspect:.2f}:1")
    die = block.getDieArea()
    die_area = die.dx() * die.dy() / um / um
    limit = die_area_goal(block.getName())
    report.check(limit is not None and die_area <= limit,
                 f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, {die_area:.1f} um2, goal at most {limit} um2")


def die_area_goal(level):
    limits = Path("signoff") / f"{level}.limits.toml"
    if not limits.is_file():
        return None
    for goal in tomllib.loads(limits.read_text()).get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal.get("max")
    return None


def check_macros(macros, cells, report, um):
    if not macros:
        print("note  no macros at this level")
        return
    turned = [f"{inst.getName()} ({inst.getOrient()})" for inst in macros if inst.getOrient() not in UPRIGHT]
    report.check(not turned, f"{len(macros)} macros stand upright" + (f", but {turned} do not" if turned else ""))
    loose = [inst.getName() for inst in macros if not inst.isFixed()]
    report.check(not loose, "every macro is fixed" + (f", but {loose} are not" if loose else ""))
    overlapping = [f"{first.getName()} and {second.getName()}"
                   for index, first in enumerate(macros) for second in macros[index + 1:]
                   if overlap(first.getBBox(), second.getBBox())]
    report.check(not overlapping, "no macros overlap" + (f", but {overlapping[:5]} do" if overlapping else ""))

    # keep-out: no standard cell within the halo of a macro
    halo = MIN_HALO_UM * um
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        intruders += [f"{cell.getName()} by {macro.getName()}" for cell in cells
                      if cell.isPlaced() and boxes_gap(box, cell.getBBox()) < halo - 1]
    report.check(not intruders, f"every macro keeps {MIN_HALO_UM} um clear of standard cells"
                 + (f", but {len(intruders)} cells intrude, {intruders[:3]}" if intruders else ""))


def check_tiles(block, report, um):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "kpc_tile"]
    report.check(len(tiles) == 8, f"{len(tiles)} tiles placed, 8 expected")
    rows = {}
    for tile in tiles:
        rows.setdefault(tile.getBBox().yMin(), []).append(tile)
    report.check(len(rows) == 2 and all(len(row) == 4 for row in rows.values()), "tiles stand in two rows of four")
    if len(rows) != 2:
        return
    lower, upper = (rows[y] for y in sorted(rows))
    report.check(all(tile.getOrient() == "R0" for tile in upper), "upper row faces the spine (R0)")
    report.check(all(tile.getOrient() == "MX" for tile in lower), "lower row is mirrored towards the spine (MX)")
    for row in (upper, lower):
        row.sort(key=lambda tile: tile.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            channel = (east.getBBox().xMin() - west.getBBox().xMax()) / um
            report.check(0 <= channel <= MAX_CHANNEL_UM,
                         f"channel {channel:.2f} um between {west.getName()} and {east.getName()}")


def pin_side(box, die, um):
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side = min(sides, key=sides.get)
    if sides[side] > 1:
        return "inside"
    if side in ("north", "south"):
        middle = (box.xMin() + box.xMax()) / 2
        if die.xMin() + die.dx() / 3 <= middle <= die.xMax() - die.dx() / 3:
            return side + " centre"
    return side


def check_pins(block, targets, max_layer, report, um):
    die = block.getDieArea()
    misplaced = []
    too_high = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} (unplaced)")
            continue
        count += 1
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if layer_number(layer) > layer_number(max_layer):
            too_high.append(f"{name} ({layer})")
        side = pin_side(box, die, um)
        for pattern, expected in targets["signal_sides"].items():
            if re.fullmatch(pattern.replace("*", ".*"), name):
                if not side.startswith(expected) or (expected.endswith("centre") and side != expected):
                    misplaced.append(f"{name} ({side}, expected {expected})")
                break
    report.check(not misplaced, f"{count} signal pins on their edges"
                 + (f", but {len(misplaced)} are not: {misplaced[:5]}" if misplaced else ""))
    report.check(not too_high, f"signal pins at or below {max_layer}" + (f", but {too_high[:5]}" if too_high else ""))


def check_wires(block, max_layer, report):
    high = set()
    wired = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder.begin(net.getWire())
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            else:
                continue
            if layer is not None and layer_number(layer.getName()) > layer_number(max_layer):
                high.add(net.getName())
    report.check(not high, f"{wired} routed signal nets at or below {max_layer}"
                 + (f", but {sorted(high)[:5]} are not" if high else ""))


# scan chains
def next_hops(net, depth=0):
    """Scan sinks reached from a net, through buffers and inverters."""
    hops = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName() == "kpc_tile":
            if pin == "scan_in":
                hops.append(("tile", inst))
        elif SCAN_FLOP.match(master.getName()):
            if pin == "SI":
                hops.append(("flop", inst))
        elif PASS_CELL.match(master.getName()) and depth < 6:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    hops += next_hops(output.getNet(), depth + 1)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            hops.append(("port", bterm))
    return hops


def output_net(inst, names):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def check_chains(block, targets, report):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    inputs = sorted((bterm for bterm in block.getBTerms()
                     if bterm.getIoType() == "INPUT" and bterm.getName().startswith("scan_in")),
                    key=lambda bterm: bterm.getName())
    on_chain = set()
    chains = 0
    for start in inputs:
        net = start.getNet()
        length = 0
        tiles = 0
        end = None
        fault = None
        while net is not None and fault is None and end is None:
            hops = next_hops(net)
            if len(hops) != 1:
                fault = f"{len(hops)} scan sinks on net {net.getName()}"
                break
            kind, item = hops[0]
            if kind == "port":
                end = item.getName()
            elif item.getName() in on_chain:
                fault = f"loops back to {item.getName()}"
            else:
                on_chain.add(item.getName())
                if kind == "tile":
                    tiles += 1
                    net = output_net(item, ["scan_out"])
                else:
                    length += 1
                    net = output_net(item, ["QN", "Q"])
        expected_end = start.getName().replace("scan_in", "scan_out")
        passed = fault is None and end == expected_end
        if passed:
            chains += 1
        report.check(passed, f"chain {start.getName()} -> {end or fault}: {length} flip-flops, {tiles} tiles")
    report.check(chains == targets["chains"], f"{chains} complete scan chains, {targets['chains']} expected")
    loose = [flop.getName() for flop in flops if flop.getName() not in on_chain]
    report.check(not loose, f"{len(flops)} scan flip-flops all on a chain"
                 + (f", but {len(loose)} are not, {loose[:3]}" if loose else ""))


def check_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    level = block.getName()
    report = Report(f"{path} ({level})")
    print(f"{path}: {level}")
    if level not in TARGETS:
        report.check(False, f"no floorplan targets for {level}")
        return report
    targets = TARGETS[level]
    um = block.getDbUnitsPerMicron()

    settings = flow_settings(level)
    growth = targets["placed_growth"]
    report.check(settings.get("max_routing_layer") == targets["max_layer"],
                 f"flow setting max_routing_layer {settings.get('max_routing_layer')}, limit {targets['max_layer']}")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock() and not FILL_CELL.match(inst.getMaster().getName())]
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report.check(not unplaced, "every instance placed" + (f", but {len(unplaced)} are not" if unplaced else ""))

    check_outline(block, macros, cells, targets, growth, report, um)
    check_macros(macros, cells, report, um)
    if level == "kpc_engine":
        check_tiles(block, report, um)
    check_pins(block, targets, targets["max_layer"], report, um)
    check_wires(block, targets["max_layer"], report)
    check_chains(block, targets, report)
    return report


def main(paths):
    if not paths:
        print("usage: openroad -python flow/check_floorplan.py DATABASE.odb [...]")
        return 2
    failed = 0
    for path in paths:
        if not Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            failed += 1
            continue
        report = check_database(path)
        if report.faults:
            failed += 1
            print(f"{report.name}: {len(report.faults)} faults")
    print("FLOORPLAN CHECK " + ("FAILED" if failed else "PASSED"))
    return 1 if failed else 0


# OpenROAD's interpreter turns sys.exit into a traceback, so the status is passed straight to the process.
status = main(sys.argv[1:])
sys.stdout.flush()
os._exit(status)
