"""Floorplan of thp_lane and thp_top, written as Tcl for the macro placement step."""

import argparse
import math
import re
import sys

import odb

LANE_SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BITLOAD_SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
FIFO_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LANE_MASTER = "thp_lane"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

HALO = 20.0
SRAM_ROW_REACH = 2.5
# global routing overflowed a few tracks at the mouth of a 60 um channel
PIN_CHANNEL = 68.0
MOUTH = 80.0
LANE_CHANNEL = 30.0
LANE_MARGIN_X = 16 * 0.48
LANE_MARGIN_Y = 2 * 3.78
TOP_MARGIN_X = 84 * 0.48
TOP_MARGIN_Y = 11 * 3.78
STRIP_HEIGHT = 400.0
WEST_END = 240.0
END_DENSITY = 85
TARGET_UTILIZATION = 0.56
# clock tree, scan and timing repair added 15 to 20% of cell area on this kit
GROWTH = 1.18

PIN_LAYER_VERTICAL = "Metal4"
PIN_LAYER_HORIZONTAL = "Metal3"
PIN_WIDTH = 0.24
PIN_DEPTH = 0.84

LANE_PIN_GROUPS = [
    ["lane_in_valid", "lane_in_sos", "lane_in_set", "lane_in_index", "lane_in_bitload", "lane_in_data"],
    ["clk_core", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
    ["coef_valid", "coef_ready", "coef_row", "coef_word", "coef_active_set", "coef_refresh",
     "coef_write_busy", "coef_copy_busy", "coef_data"],
    ["lane_out_valid", "lane_out_sos", "lane_out_index", "lane_out_data"],
]

TOP_WEST = ["tone_in_valid", "tone_in_sos", "tone_in_index", "tone_in_data"]
TOP_EAST = ["tone_out_valid", "tone_out_sos", "tone_out_index", "tone_out_data"]
TOP_NORTH_WEST = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "scan_en",
                  "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
TOP_NORTH_EAST = ["upd_valid", "upd_ready", "upd_data", "scan_in", "scan_out"]


def snap(value, pitch, origin=0.0, up=True):
    steps = (value - origin) / pitch
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(origin + steps * pitch, 3)


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2

    def clip(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1),
                   min(self.x2, other.x2), min(self.y2, other.y2))

    def empty(self):
        return self.x2 <= self.x1 or self.y2 <= self.y1

    def area(self):
        return 0.0 if self.empty() else (self.x2 - self.x1) * (self.y2 - self.y1)

    def tcl(self):
        return f"{self.x1:.3f} {self.y1:.3f} {self.x2:.3f} {self.y2:.3f}"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_box(block, rect):
    return Box(microns(block, rect.xMin()), microns(block, rect.yMin()),
               microns(block, rect.xMax()), microns(block, rect.yMax()))


def instance_index(inst, stem):
    found = re.findall(stem + r"(\d+)", inst.getName())
    if not found:
        sys.exit(f"floorplan: no {stem} index in instance name {inst.getName()}")
    return int(found[-1])


def find_macros(block, master_name, stem=None, count=None):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if count is not None and len(macros) != count:
        sys.exit(f"floorplan: expected {count} instances of {master_name}, found {len(macros)}")
    if stem:
        macros.sort(key=lambda inst: instance_index(inst, stem))
    return macros


def master_size(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def union_area(boxes):
    """Area of a union of rectangles, by sweeping the distinct x intervals."""
    boxes = [box for box in boxes if not box.empty()]
    xs = sorted({box.x1 for box in boxes} | {box.x2 for box in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box.y1, box.y2) for box in boxes if box.x1 <= left and box.x2 >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_ports(block, prefixes):
    """Signal ports whose base name is in prefixes, in prefix order then bit order."""
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, bit = port_key(bterm.getName())
        ports.setdefault(base, []).append((bit, bterm.getName()))
    ordered = []
    for prefix in prefixes:
        for bit, name in sorted(ports.get(prefix, [])):
            ordered.append(name)
    return ordered


def all_signal_ports(block):
    return {b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}


class Plan:
    def __init__(self, block):
        self.block = block
        self.die = rect_box(block, block.getDieArea())
        self.core = rect_box(block, block.getCoreArea())
        self.lines = []
        self.placed_ports = set()

    def place_macro(self, inst, x, y, orient):
        x, y = on_grid(x), on_grid(y)
        width, height = master_size(self.block, inst)
        self.lines.append(f"place_inst -name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                          f"-orientation {orient} -status FIRM")
        return Box(x, y, x + width, y + height)

    def blockage(self, box, soft=False, max_density=None):
        box = box.clip(self.core)
        if box.empty():
            return
        if max_density is not None:
            self.lines.append(f"create_blockage -region {{{box.tcl()}}} -max_density {max_density}")
            return
        if soft:
            self.lines.append(f"create_blockage -region {{{box.tcl()}}} -soft")
            return
        self.lines.append(f"create_blockage -region {{{box.tcl()}}}")

    def pins(self, names, edge, low, high, layer):
        if not names:
            return
        pitch = (high - low) / len(names)
        for index, name in enumerate(names):
            position = snap(low + (index + 0.5) * pitch, SITE_WIDTH if edge in ("north", "south") else 0.42,
                            up=False)
            if edge == "north":
                x, y = position, self.die.y2 - PIN_DEPTH / 2
                size = f"{PIN_WIDTH} {PIN_DEPTH}"
            elif edge == "south":
                x, y = position, self.die.y1 + PIN_DEPTH / 2
                size = f"{PIN_WIDTH} {PIN_DEPTH}"
            elif edge == "west":
                x, y = self.die.x1 + PIN_DEPTH / 2, position
                size = f"{PIN_DEPTH} {PIN_WIDTH}"
            else:
                x, y = self.die.x2 - PIN_DEPTH / 2, position
                size = f"{PIN_DEPTH} {PIN_WIDTH}"
            self.lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                              f"-pin_size {{{size}}} -force_to_die_boundary")
            self.placed_ports.add(name)

    def check_ports(self):
        missing = sorted(all_signal_ports(self.block) - self.placed_ports)
        if missing:
            sys.exit(f"floorplan: ports without a place: {' '.join(missing)}")


def lane_stack(core, width, height):
    """Lower-left corners and orientations of the three lane SRAMs, first one on top."""
    x = snap(core.x1 + HALO, SITE_WIDTH)
    third_y = core.y1
    second_y = snap(third_y + height + PIN_CHANNEL, ROW_HEIGHT, core.y1)
    first_y = snap(second_y + height + HALO, ROW_HEIGHT, core.y1)
    return [(x, first_y, "MX"), (x, second_y, "R0"), (x, third_y, "MX")]


def lane_keepouts(core, width, height):
    """Regions beside the stacked SRAMs where no cell may sit: the gap between the
    pinless edges of the first and second SRAM and the halos along their west and east
    edges. The west halo also carries the buses from the west end of the pin channel."""
    stack = lane_stack(core, width, height)
    east = stack[0][0] + width
    boxes = [Box(core.x1, stack[1][1] + height, east + HALO, stack[0][1]),
             Box(core.x1, core.y1, stack[0][0], stack[0][1] + height)]
    for x, y, _ in stack:
        boxes.append(Box(east, y, east + HALO, y + height))
    return boxes


def plan_lane(block):
    plan = Plan(block)
    srams = find_macros(block, LANE_SRAM, "u_sram", 3)
    width, height = master_size(block, srams[0])

    # sram stack along the west edge, logic band above it
    for inst, (x, y, orient) in zip(srams, lane_stack(plan.core, width, height)):
        plan.place_macro(inst, x, y, orient)
    for box in lane_keepouts(plan.core, width, height):
        plan.blockage(box)

    # the buses of the shared pin channel leave it at its east end, where global routing
    # overflowed with cells placed up to the mouth, so only buffers may sit there
    stack = lane_stack(plan.core, width, height)
    east = stack[0][0] + width
    channel_bottom, channel_top = stack[2][1] + height, stack[1][1]
    plan.blockage(Box(east - MOUTH, channel_bottom, east + HALO + MOUTH / 2, channel_top), soft=True)

    # every lane pin on the north edge: tone input west, coefficients middle, output east
    names = []
    for group in LANE_PIN_GROUPS:
        names.extend(group_ports(block, group))
    plan.pins(names, "north", plan.core.x1 + 10.0, plan.core.x2 - 10.0, PIN_LAYER_VERTICAL)
    plan.check_ports()
    return plan


def plan_top(block):
    plan = Plan(block)
    lanes = find_macros(block, LANE_MASTER, "u_lane", 4)
    lane_width, lane_height = master_size(block, lanes[0])

    # four lanes in one row along the south edge, same orientation
    row_width = 4 * lane_width + 3 * LANE_CHANNEL
    x = snap(plan.core.x1 + (plan.core.x2 - plan.core.x1 - row_width) / 2, SITE_WIDTH)
    y = plan.core.y1
    lane_boxes = []
    for inst in lanes:
        lane_boxes.append(plan.place_macro(inst, x, y, "R0"))
        x = snap(x + lane_width + LANE_CHANNEL, SITE_WIDTH)
    strip_bottom = max(box.y2 for box in lane_boxes)

    # channels between and beside the lanes carry only supply
    edges = [plan.core.x1] + [edge for box in lane_boxes for edge in (box.x1, box.x2)] + [plan.core.x2]
    for left, right in zip(edges[0::2], edges[1::2]):
        plan.blockage(Box(left, plan.core.y1, right, strip_bottom))

    # bit-load table at the west end beside the tone input, pins facing the tone bus. With 120 um
    # west of it the distributor's cells stood at 87% after the tree and global routing overflowed
    # there (run T8), so the distributor gets 220 um
    bitload = find_macros(block, BITLOAD_SRAM, count=1)[0]
    width, height = master_size(block, bitload)
    bitload_x = snap(plan.core.x1 + WEST_END, SITE_WIDTH)
    bitload_box = plan.place_macro(bitload, bitload_x, plan.core.y2 - height, "R0")
    plan.blockage(Box(bitload_box.x1 - HALO, bitload_box.y1, bitload_box.x1, bitload_box.y2))
    plan.blockage(Box(bitload_box.x2, bitload_box.y1, bitload_box.x2 + HALO, bitload_box.y2))

    # update fifo toward the east end, pins facing the logic below; in the middle of the strip
    # it left a channel of 270 um for the engine's east-west buses, which overflowed global
    # routing, and 120 um from the edge the merge and its output buffers found no room beside it
    fifo = find_macros(block, FIFO_SRAM, count=1)[0]
    width, height = master_size(block, fifo)
    fifo_x = snap(plan.core.x2 - 400.0 - width, SITE_WIDTH)
    fifo_box = plan.place_macro(fifo, fifo_x, plan.core.y2 - height, "R0")
    plan.blockage(Box(fifo_box.x1 - HALO, fifo_box.y1, fifo_box.x1, fifo_box.y2))
    plan.blockage(Box(fifo_box.x2, fifo_box.y1, fifo_box.x2 + HALO, fifo_box.y2))

    # The strip's ends draw the distributor, the merge and the engine's beat registers towards the
    # tone pins, and timing-driven placement left them at 64 to 77% while the strip averaged 55%.
    # The tree stage then displaced 2,600 cells there by more than 20 um and global routing
    # overflowed at both ends (run T8). Each end is held to a lower density.
    plan.blockage(Box(plan.core.x1, strip_bottom, bitload_box.x1 - HALO, plan.core.y2),
                  max_density=END_DENSITY)
    plan.blockage(Box(fifo_box.x2 + HALO, strip_bottom, plan.core.x2, plan.core.y2),
                  max_density=END_DENSITY)

    # The SRAMs' NWell runs 0.225 um below their abstract, and a cell's NWell 0.39 um above its
    # row, so the row under each SRAM broke NW.b1 (1.8 um between NWells of different nets) along
    # its whole width (run T7). No cell, fill included, goes within 2.5 um below an SRAM.
    for box in (bitload_box, fifo_box):
        plan.blockage(Box(box.x1 - 2.0, box.y1 - SRAM_ROW_REACH, box.x2 + 2.0, box.y1))

    # tone input west, output east, the rest north between the two srams
    plan.pins(group_ports(block, TOP_WEST), "west", strip_bottom + 10.0, plan.core.y2 - 10.0,
              PIN_LAYER_HORIZONTAL)
    plan.pins(group_ports(block, TOP_EAST), "east", strip_bottom + 10.0, plan.core.y2 - 10.0,
              PIN_LAYER_HORIZONTAL)
    middle = (plan.core.x1 + plan.core.x2) / 2
    plan.pins(group_ports(block, TOP_NORTH_WEST), "north", bitload_box.x2 + HALO + 10.0,
              middle - 10.0, PIN_LAYER_VERTICAL)
    plan.pins(group_ports(block, TOP_NORTH_EAST), "north", middle + 10.0,
              fifo_box.x1 - HALO - 10.0, PIN_LAYER_VERTICAL)
    plan.check_ports()
    return plan


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def lane_outline(block):
    """Lane core and die from the cell area at the target utilization. The lane width is
    the one at which four lanes in a row and the top strip above them make a 2:1 die."""
    srams = find_macros(block, LANE_SRAM, "u_sram", 3)
    width, height = master_size(block, srams[0])
    cells = cell_area(block)
    needed = cells * GROWTH / TARGET_UTILIZATION
    margin_x, margin_y = LANE_MARGIN_X, LANE_MARGIN_Y

    probe = Box(margin_x, margin_y, margin_x + 2 * width, margin_y + 10000.0)
    stack = lane_stack(probe, width, height)
    blocked = [Box(x, y, x + width, y + height) for x, y, _ in stack]
    blocked += lane_keepouts(probe, width, height)
    macro_area = union_area(blocked)

    def core_height(core_width):
        return snap((needed + macro_area) / core_width, ROW_HEIGHT, up=True)

    def aspect_gap(core_width):
        lane_width = core_width + 2 * margin_x
        lane_height = core_height(core_width) + 2 * margin_y
        die_width = 4 * lane_width + 3 * LANE_CHANNEL + 2 * TOP_MARGIN_X
        die_height = lane_height + STRIP_HEIGHT + 2 * TOP_MARGIN_Y
        return die_width - 2 * die_height

    low, high = width + HALO, 4 * width
    for _ in range(60):
        middle = (low + high) / 2
        if aspect_gap(middle) < 0:
            low = middle
        else:
            high = middle
    core_width = snap(high, SITE_WIDTH)
    core_h = core_height(core_width)
    die_width, die_height = core_width + 2 * margin_x, core_h + 2 * margin_y
    top_width = 4 * die_width + 3 * LANE_CHANNEL + 2 * TOP_MARGIN_X
    top_height = die_height + STRIP_HEIGHT + 2 * TOP_MARGIN_Y

    print(f"cell area        {cells:12.1f} um2")
    print(f"with growth      {cells * GROWTH:12.1f} um2 (x{GROWTH})")
    print(f"placeable needed {needed:12.1f} um2 at {TARGET_UTILIZATION:.0%}")
    print(f"srams and halos  {macro_area:12.1f} um2")
    print(f"lane core        {core_width:.2f} x {core_h:.2f} um, side channel "
          f"{core_width - width - HALO:.1f} um")
    print(f"top die          {top_width:.2f} x {top_height:.2f} um")
    print(f"export DIE_AREA  = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} "
          f"{margin_x + core_width:.2f} {margin_y + core_h:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tcl", help="write the floorplan commands here")
    parser.add_argument("--outline", action="store_true", help="print the lane outline for the cell area")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()

    if args.outline:
        lane_outline(block)
        return

    if block.getName() == "thp_lane":
        plan = plan_lane(block)
    elif block.getName() == "thp_top":
        plan = plan_top(block)
    else:
        sys.exit(f"floorplan: no plan for {block.getName()}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(plan.lines) + "\n")


if __name__ == "__main__":
    main()
