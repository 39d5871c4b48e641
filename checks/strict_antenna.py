#!/usr/bin/env python3
"""Antenna ratios of the top's GDS under a strict copy of the kit's antenna deck.

The kit's antenna deck counts a gate as protected when any diode of over 0.16 um2 lies on
its net, even one that only a higher metal joins, which is not yet joined while the lower
metal is etched. The copy made here, at run time from the installed deck, counts a diode for
a metal only where the metals up to that one join it. Each gate it reports is listed with the
largest ratio that the deck gives for it; the check fails above --bar (220 against the rule's
200: the sign-off tool's closing notes, ihp-sg13g2, let a ratio up to 220 stand under this
copy) and fails whenever the deck can't run or its report can't be read.
"""
import argparse
import os
import subprocess
import time
from functools import partial
from pathlib import Path

import check_run

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "strict_antenna")
GDS = ROOT / "build" / "flow" / "thp_top" / "results" / "ihp-sg13g2" / "thp_top" / "eco" / "6_final.gds"
WORK = ROOT / "build" / "checks" / "strict_antenna"

# the three edits, as (text in the kit's deck, text in the strict copy)
EDITS = [
    # no gate counts as protected as a whole
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each metal's ratio sees the diodes that the metals up to it join
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def kit_deck():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    deck = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks" / "antenna.drc"
    if not deck.is_file():
        verdict(False, f"cannot run: the kit's antenna deck {deck} is missing")
    return deck


def strict_deck(deck, path):
    text = deck.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            verdict(False, f"cannot run: '{old}' stands {count} times in {deck}, once expected")
        text = text.replace(old, new)
    # the deck finds its layer definitions beside itself
    lines = text.splitlines()
    found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(found) != 1:
        verdict(False, f"cannot run: {len(found)} script_dir lines in {deck}, one expected")
    lines[found[0]] = f"script_dir = '{deck.parent}'"
    path.write_text("\n".join(lines) + "\n")


def draw_gate(path, plate_um):
    """One transistor whose gate poly carries a Metal1 plate of plate_um square, with no diode."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_gate")
    shapes = {name: cell.shapes(layout.layer(number, 0))
              for name, number in (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("pSD", 14))}
    shapes["Activ"].insert(db.DBox(0, 0, 1.0, 1.0))
    shapes["GatPoly"].insert(db.DBox(0.435, -0.3, 0.565, 2.0))
    shapes["GatPoly"].insert(db.DBox(0.3, 1.5, 0.7, 2.0))
    shapes["Cont"].insert(db.DBox(0.41, 1.66, 0.57, 1.82))
    shapes["Metal1"].insert(db.DBox(0.0, 1.5, plate_um, 1.5 + plate_um))
    layout.write(str(path))


def read_report(path):
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("antenna")
    try:
        report.load(str(path))
    except RuntimeError as error:
        verdict(False, f"cannot run: {path} cannot be read: {error}")
    items = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        where = None
        ratios = []
        for value in item.each_value():
            text = str(value)
            kind, _, body = text.partition(": ")
            if kind in ("polygon", "box", "edge", "path"):
                where = body
            elif kind == "float":
                ratios.append(float(body))
            else:
                verdict(False, f"cannot run: unread value '{text[:80]}' under {rule} in {path}")
        if where is None or not ratios:
            verdict(False, f"cannot run: an item under {rule} in {path} has no place or no ratio")
        items.append((rule, where, max(ratios)))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=str(GDS))
    parser.add_argument("--top", default="thp_top")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--bar", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the deck")
    parser.add_argument("--draw-gate", metavar="GDS", help="write one gate with a Metal1 plate and no diode, and stop")
    parser.add_argument("--plate", type=float, default=10.0, help="side of the plate in um")
    args = parser.parse_args()

    try:
        import klayout.db  # noqa: F401
        import klayout.rdb  # noqa: F401
    except ImportError:
        verdict(False, "cannot run: the klayout module is missing, use $PYTHON_EXE")

    if args.draw_gate:
        draw_gate(args.draw_gate, args.plate)
        print(f"strict_antenna: wrote {args.draw_gate} with a {args.plate:g} um Metal1 plate on one gate")
        return

    started = time.time()
    gds = Path(args.gds)
    if not gds.is_file():
        verdict(False, f"cannot run: {gds} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict_antenna.drc"
    report = work / "antenna.lyrdb"
    log = work / "klayout.log"
    if report.exists():
        report.unlink()
    strict_deck(kit_deck(), deck)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        verdict(False, "cannot run: klayout is missing")
    except subprocess.TimeoutExpired:
        verdict(False, f"cannot run: the deck did not end within {args.timeout} s ({log})")
    if result.returncode != 0:
        verdict(False, f"cannot run: klayout exited with {result.returncode} ({log})")
    if not report.is_file():
        verdict(False, f"cannot run: the deck wrote no report ({log})")

    items = read_report(report)
    places = {}
    for rule, where, ratio in items:
        places.setdefault(where, []).append((ratio, rule))
    worst = sorted(((max(found), where) for where, found in places.items()), reverse=True)
    for (ratio, rule), where in worst[:20]:
        print(f"strict_antenna: ratio {ratio:.1f} under {rule} at gate {where}")
    over = [entry for entry in worst if entry[0][0] > args.bar]
    largest = f", largest {worst[0][0][0]:.1f}" if worst else ""
    seconds = time.time() - started
    summary = (f"{len(places)} gates over the rule in {gds.name} ({args.top}), {len(items)} items{largest}; "
               f"{len(over)} over {args.bar:g}; {seconds:.0f} s")
    verdict(not over, summary)


if __name__ == "__main__":
    main()
