"""Holds a placed or routed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import shlex
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = {"thp_lane": "TopMetal1", "thp_top": "TopMetal2"}
UTILIZATION_BAR = 0.02
MAX_CHANNEL = 40.0
PIN_CHANNEL_RANGE = (50.0, 75.0)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)

    def note(self, message):
        print("note  " + message)


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("export ") or "=" not in line:
                    continue
                name, value = line[len("export "):].split("=", 1)
                words = shlex.split(value) if value else [""]
                settings[name] = os.path.expandvars(" ".join(words))
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read settings {path}: {error}")
    if not settings:
        sys.exit(f"check_floorplan: no settings in {path}")
    return settings


def load_block(args, settings):
    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None:
            sys.exit(f"check_floorplan: cannot read {args.odb}")
    else:
        lefs = [settings.get("TECH_LEF", ""), settings.get("SC_LEF", "")]
        lefs += settings.get("ADDITIONAL_LEFS", "").split()
        for lef in lefs:
            if not os.path.isfile(lef):
                sys.exit(f"check_floorplan: cannot read LEF {lef!r}")
            odb.read_lef(db, lef)
        if not os.path.isfile(args.def_file) or odb.read_def(db.getTech(), args.def_file) is None:
            sys.exit(f"check_floorplan: cannot read {args.def_file}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit("check_floorplan: no design in the input")
    return db.getChip().getBlock()


def box_of(block, rect):
    return floorplan.rect_box(block, rect)


def overlaps(a, b):
    return a.x1 < b.x2 and b.x1 < a.x2 and a.y1 < b.y2 and b.y1 < a.y2


def is_cell(master):
    return not master.isBlock() and not master.isFiller() and \
        master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") and \
        not master.getName().startswith(("sg13g2_decap", "sg13g2_fill"))


def pin_edges(block, inst):
    """Edges of a placed macro that carry its signal pins."""
    box = box_of(block, inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = box_of(block, iterm.getBBox())
        tolerance = 1.0
        if abs(pin_box.y2 - box.y2) < tolerance:
            edges.add("north")
        elif abs(pin_box.y1 - box.y1) < tolerance:
            edges.add("south")
        elif abs(pin_box.x1 - box.x1) < tolerance:
            edges.add("west")
        elif abs(pin_box.x2 - box.x2) < tolerance:
            edges.add("east")
    return edges


def halo_regions(box, edges, width):
    regions = {
        "north": floorplan.Box(box.x1, box.y2, box.x2, box.y2 + width),
        "south": floorplan.Box(box.x1, box.y1 - width, box.x2, box.y1),
        "west": floorplan.Box(box.x1 - width, box.y1, box.x1, box.y2),
        "east": floorplan.Box(box.x2, box.y1, box.x2 + width, box.y2),
    }
    return {edge: region for edge, region in regions.items() if edge not in edges}


def check_utilization(report, block, level, routed):
    core = box_of(block, block.getCoreArea())
    cells = floorplan.cell_area(block)
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            blocked.append(box_of(block, inst.getBBox()).clip(core))
    for blockage in block.getBlockages():
        # a density limit leaves its area placeable
        if not blockage.isSoft() and blockage.getMaxDensity() == 0:
            blocked.append(box_of(block, blockage.getBBox()).clip(core))
    placeable = core.area() - floorplan.union_area(blocked)
    if placeable <= 0:
        report.check(False, "placeable area is positive")
        return
    utilization = cells / placeable
    message = f"utilization {utilization:.1%} of {placeable:.0f} um2 placeable (cells {cells:.0f} um2)"
    if level != "thp_lane":
        report.note(message)
    elif routed:
        target = floorplan.TARGET_UTILIZATION
        report.check(abs(utilization - target) <= UTILIZATION_BAR,
                     f"{message}, target {target:.0%} within {UTILIZATION_BAR:.0%}")
    else:
        report.note(message + ", the 2-point bar binds the routed lane")


def check_halos(report, block):
    core = box_of(block, block.getCoreArea())
    cells = [box_of(block, inst.getBBox()) for inst in block.getInsts()
             if is_cell(inst.getMaster()) and inst.isPlaced()]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or inst.getMaster().getName() == floorplan.LANE_MASTER:
            continue
        box = box_of(block, inst.getBBox())
        edges = pin_edges(block, inst)
        report.check(len(edges) == 1, f"{inst.getName()} has its pins on one edge ({', '.join(sorted(edges))})")
        for edge, region in halo_regions(box, edges, floorplan.HALO).items():
            region = region.clip(core)
            if region.empty():
                continue
            intruders = sum(1 for cell in cells if overlaps(cell, region))
            report.check(intruders == 0, f"{inst.getName()} {edge} halo of {floorplan.HALO:.0f} um holds no cell "
                                         f"({intruders} found)")


def port_side(block, bterm):
    die = box_of(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            pin = box_of(block, shape)
            if abs(pin.y2 - die.y2) < 0.01:
                sides.add("north")
            if abs(pin.y1 - die.y1) < 0.01:
                sides.add("south")
            if abs(pin.x1 - die.x1) < 0.01:
                sides.add("west")
            if abs(pin.x2 - die.x2) < 0.01:
                sides.add("east")
    return sides


def expected_side(level, name):
    if level == "thp_lane":
        return "north"
    if name.startswith("tone_in_"):
        return "west"
    if name.startswith("tone_out_"):
        return "east"
    return "north"


def check_pins(report, block, level):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = expected_side(level, bterm.getName())
        if port_side(block, bterm) != {side}:
            wrong.append(f"{bterm.getName()} ({', '.join(sorted(port_side(block, bterm))) or 'unplaced'})")
    report.check(not wrong, "every port on its edge" + (": " + " ".join(wrong[:10]) if wrong else ""))


def check_lane_macros(report, block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == floorplan.LANE_SRAM]
    report.check(len(srams) == 3, f"three lane SRAMs ({len(srams)} found)")
    if len(srams) != 3:
        return
    srams.sort(key=lambda inst: -inst.getBBox().yMin())
    expected = ["north", "south", "north"]
    for inst, edge in zip(srams, expected):
        report.check(pin_edges(block, inst) == {edge},
                     f"{inst.getName()} ({inst.getOrient()}) faces {edge}")
    middle, bottom = box_of(block, srams[1].getBBox()), box_of(block, srams[2].getBBox())
    channel = middle.y1 - bottom.y2
    low, high = PIN_CHANNEL_RANGE
    report.check(low <= channel <= high, f"shared pin channel {channel:.1f} um wide ({low:.0f} to {high:.0f})")
    core = box_of(block, block.getCoreArea())
    side = core.x2 - max(box_of(block, inst.getBBox()).x2 for inst in srams)
    report.note(f"side channel {side:.1f} um east of the SRAMs")
    top = max(box_of(block, inst.getBBox()).y2 for inst in srams)
    report.note(f"logic band {core.y2 - top:.1f} um above the SRAMs")


def check_top_macros(report, block):
    die = box_of(block, block.getDieArea())
    aspect = (die.x2 - die.x1) / (die.y2 - die.y1)
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"die aspect {aspect:.3f}, target 2:1")
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == floorplan.LANE_MASTER]
    report.check(len(lanes) == 4, f"four lanes ({len(lanes)} found)")
    if not lanes:
        return
    lanes.sort(key=lambda inst: inst.getBBox().xMin())
    boxes = [box_of(block, inst.getBBox()) for inst in lanes]
    core = box_of(block, block.getCoreArea())
    report.check(len({round(box.y1, 3) for box in boxes}) == 1 and abs(boxes[0].y1 - core.y1) < 1.0,
                 "lanes in one row along the south edge")
    orients = {str(inst.getOrient()) for inst in lanes}
    report.check(orients <= {"R0", "MY"}, f"lanes in one orientation, mirroring allowed ({', '.join(sorted(orients))})")
    for left, right in zip(boxes, boxes[1:]):
        gap = right.x1 - left.x2
        report.check(0 <= gap <= MAX_CHANNEL, f"channel {gap:.1f} um between lanes (at most {MAX_CHANNEL:.0f})")
    for master in (floorplan.BITLOAD_SRAM, floorplan.FIFO_SRAM):
        for inst in block.getInsts():
            if inst.getMaster().getName() == master:
                report.check(pin_edges(block, inst) == {"south"}, f"{inst.getName()} faces the logic below it")


def check_layers(report, block, level, settings):
    bound = TOP_LAYER[level]
    limit = LAYER_ORDER.index(bound)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report.check(setting in LAYER_ORDER and LAYER_ORDER.index(setting) <= limit,
                 f"MAX_ROUTING_LAYER {setting or 'unset'} at or below {bound}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                high.add(net.getName())
                break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                    high.add(bterm.getName())
    report.check(not high, f"no signal above {bound}" + (": " + " ".join(sorted(high)[:10]) if high else ""))
    if level == "thp_lane":
        supply_layers = {shape.getTechLayer().getName()
                         for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                         for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        report.check(supply_layers == {"TopMetal1"},
                     f"lane supply pins on TopMetal1 ({', '.join(sorted(supply_layers)) or 'none'})")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def follow(net, seen):
    """Scan data inputs reached from a net through buffers and delay cells."""
    reached = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if name == "SCD":
                reached.append(inst)
            elif name == "A" and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                stack.append(output.getNet() if output else None)
    return reached


def reaches_port(net, port_name, seen):
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == port_name for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "A" and \
                    inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                stack.append(output.getNet() if output else None)
    return False


def check_scan(report, block, settings):
    plan = settings.get("THP_SCAN_CHAINS", "")
    first = int(settings.get("THP_SCAN_FIRST_PORT", "0") or 0)
    no_end = settings.get("THP_SCAN_NO_END", "*first_stage*")
    chains = []
    for entry in plan.split():
        clock, count = entry.split(":")
        chains += [clock] * int(count)
    report.check(bool(chains), f"scan chains planned ({plan or 'none'})")

    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and inst.findITerm("SCD") is None and inst.findITerm("GATE") is None]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} without scan)")

    on_chain = set()
    complete = 0
    for number, clock in enumerate(chains):
        port = first + number
        scan_in = block.findBTerm(f"scan_in[{port}]")
        if scan_in is None or scan_in.getNet() is None:
            report.check(False, f"scan_in[{port}] drives chain {port}")
            continue
        seen = set()
        reached = follow(scan_in.getNet(), seen)
        length = 0
        domains = set()
        last = None
        while len(reached) == 1 and reached[0].getId() not in on_chain:
            flop = reached[0]
            on_chain.add(flop.getId())
            domains.add(clock_port(flop.findITerm("CLK")))
            length += 1
            last = flop
            reached = follow(flop.findITerm("Q").getNet(), seen)
        ends = last is not None and reaches_port(last.findITerm("Q").getNet(), f"scan_out[{port}]", set())
        ok = ends and length > 0 and domains == {clock}
        if ok:
            complete += 1
        report.check(ok, f"chain {port}: {length} flops on {', '.join(sorted(d or '?' for d in domains)) or '-'}, "
                         f"{'reaches' if ends else 'does not reach'} scan_out[{port}]")
        if last is not None:
            report.check(not fnmatch.fnmatch(last.getName(), no_end),
                         f"chain {port} does not end on a synchronizer first stage ({last.getName()})")
    report.check(complete == len(chains), f"{complete} of {len(chains)} scan chains complete")
    report.check(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--vars", required=True, help="flow variables as shell exports")
    parser.add_argument("--routed", action="store_true", help="hold utilization to its bar")
    args = parser.parse_args()

    settings = read_settings(args.vars)
    block = load_block(args, settings)
    level = block.getName()
    if level not in TOP_LAYER:
        sys.exit(f"check_floorplan: no targets for {level}")

    report = Report()
    check_utilization(report, block, level, args.routed)
    check_halos(report, block)
    check_pins(report, block, level)
    if level == "thp_lane":
        check_lane_macros(report, block)
    else:
        check_top_macros(report, block)
    check_layers(report, block, level, settings)
    check_scan(report, block, settings)

    if report.failures:
        sys.exit(f"check_floorplan: {len(report.failures)} of the targets failed on {level}")
    print(f"check_floorplan: {level} meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
