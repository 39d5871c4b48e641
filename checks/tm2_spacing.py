#!/usr/bin/env python3
import argparse
import os
import time
from functools import partial
from pathlib import Path

import check_run

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "tm2_spacing")
LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "sg13g2.map"
GDS = ROOT / "build" / "flow" / "thp_top" / "results" / "ihp-sg13g2" / "thp_top" / "eco" / "6_final.gds"

# the kit's TM2.bR, in which lines wider than 5 um that run side by side for over 50 um keep 5 um apart
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def topmetal2():
    if not LAYER_MAP.is_file():
        verdict(False, f"cannot run: the layer map {LAYER_MAP} is missing")
    for line in LAYER_MAP.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    verdict(False, f"cannot run: no TopMetal2 drawing layer in {LAYER_MAP}")


def draw_pair(path, gap_um):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_pair")
    layer = layout.layer(*topmetal2())
    width = 10.0
    length = 60.0
    cell.shapes(layer).insert(db.DBox(0, 0, length, width))
    cell.shapes(layer).insert(db.DBox(0, width + gap_um, length, 2 * width + gap_um))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=str(GDS))
    parser.add_argument("--draw-pair", metavar="GDS", help="write two wide lines at --gap apart, and stop")
    parser.add_argument("--gap", type=float, default=4.0)
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        verdict(False, "cannot run: the klayout module is missing, use $PYTHON_EXE")

    if args.draw_pair:
        draw_pair(args.draw_pair, args.gap)
        print(f"tm2_spacing: wrote {args.draw_pair} with two lines {args.gap} um apart")
        return

    started = time.time()
    if not Path(args.gds).is_file():
        verdict(False, f"cannot run: {args.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        verdict(False, f"cannot run: {args.gds} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(False, f"cannot run: {args.gds} has {len(tops)} top cells")
    layer_number, datatype = topmetal2()
    index = layout.find_layer(layer_number, datatype)
    if index is None:
        verdict(False, f"cannot run: {args.gds} has no TopMetal2 ({layer_number}/{datatype}) shapes")

    # wide parts by opening at half the width, then the spacing to them along a long enough run. Shielding is
    # off, because every wide part lies inside the metal and would otherwise hide its own neighbours.
    metal = db.Region(tops[0].begin_shapes_rec(index)).merged()
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    limit = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    pairs = metal.separation_check(wide, limit, False, db.Metrics.Euclidian, None, run, None, False)

    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"tm2_spacing: {pair.distance() * layout.dbu:.3f} um at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
              f" to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    seconds = time.time() - started
    summary = (f"{pairs.count()} TM2.bR violations in {Path(args.gds).name} ({tops[0].name}): {metal.count()} TopMetal2 "
               f"shapes, {wide.count()} wider than {WIDE_UM:g} um, {seconds:.0f} s")
    verdict(pairs.count() == 0, summary)


if __name__ == "__main__":
    main()
