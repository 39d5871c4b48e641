#!/usr/bin/env python3
import argparse
import json
import re
from functools import partial
from pathlib import Path

import check_run
from check_run import CannotRun

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "ir_share")

# the 3% static drop per rail is shared out between the levels, because their drops add
SHARES = {"thp_lane": 1.0, "thp_top": 2.0}
TOTAL_PCT = 3.0


def drops(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path} has no figure ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: the item {item['name']} gives no drop ({item.get('text', '')!r})")
        rails[item["name"][len("drop/"):]] = float(value.group(1))
    if not rails:
        raise CannotRun(f"{path} has no drop item of any rail")
    if abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CannotRun(f"{path}: the rails' worst drop {max(rails.values())} differs from ir_drop_pct {figure}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default=str(ROOT / "build" / "signoff" / "thp_lane" / "report.json"))
    parser.add_argument("--top", default=str(ROOT / "build" / "signoff" / "thp_top" / "report.json"))
    args = parser.parse_args()

    try:
        found = {"thp_lane": drops(Path(args.lane)), "thp_top": drops(Path(args.top))}
    except CannotRun as error:
        verdict(False, f"cannot run: {error}")

    rails = sorted(set(found["thp_lane"]) | set(found["thp_top"]))
    problems = []
    words = []
    for rail in rails:
        missing = [level for level in found if rail not in found[level]]
        if missing:
            problems.append(f"{rail} has no drop at {', '.join(missing)}")
            continue
        lane, top = found["thp_lane"][rail], found["thp_top"][rail]
        words.append(f"{rail} {lane:.2f} + {top:.2f} = {lane + top:.2f}%")
        if lane > SHARES["thp_lane"]:
            problems.append(f"{rail} lane {lane:.2f}% over its {SHARES['thp_lane']:g}%")
        if top > SHARES["thp_top"]:
            problems.append(f"{rail} top {top:.2f}% over its {SHARES['thp_top']:g}%")
        if lane + top > TOTAL_PCT:
            problems.append(f"{rail} {lane + top:.2f}% over {TOTAL_PCT:g}%")
    summary = f"{'; '.join(words) or 'no rail in both levels'} (limit {TOTAL_PCT:g}% per rail)"
    verdict(not problems and bool(words), ("; ".join(problems) + ": " if problems else "") + summary)


if __name__ == "__main__":
    main()
