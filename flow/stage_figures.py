"""Table of a level's figures before its ECO, from the reports of flow/stage_figures.tcl.

Usage: stage_figures.py FOLDER
Each report FOLDER/STAGE_MODE_CORNER.txt holds 'FIGURE key value' lines. The table goes to
stdout and to FOLDER/figures.rst. A missing report or figure stops the script with an error.
"""
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_route"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
KEYS = ["setup_wns_ns", "setup_tns_ns", "setup_violations", "hold_wns_ns", "hold_tns_ns",
        "hold_violations", "max_slew_violations", "max_capacitance_violations",
        "max_fanout_violations", "max_fanout_listed_with_diodes"]
HEADS = ["setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends", "slew",
         "cap", "fanout", "with diodes"]


def read(path):
    found = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"stage_figures.py: {path} has no header line")
    for line in lines[1:]:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if not match:
            raise SystemExit(f"stage_figures.py: {path}: line not understood: {line}")
        found[match.group(1)] = match.group(2)
    missing = [key for key in KEYS if key not in found]
    if missing:
        raise SystemExit(f"stage_figures.py: {path} lacks {', '.join(missing)}")
    return lines[0][2:], found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    rows = []
    sources = []
    for stage in STAGES:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, f"{stage}_{mode}_{corner}.txt")
                if not os.path.exists(path):
                    raise SystemExit(f"stage_figures.py: {path} is missing")
                header, found = read(path)
                sources.append(header)
                rows.append([stage, mode, corner] + [found[key] for key in KEYS])
    heads = ["database", "mode", "corner"] + HEADS
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    lines.append("")
    lines.append("Times in ns. Placed databases are timed on the flow's estimate with ideal clocks,")
    lines.append("the others with propagated clocks; routed ones on the extraction that the ECO's")
    lines.append("first round reads, scaled as sign-off scales it. Fanout counts loads as sign-off")
    lines.append("does, without antenna diodes; 'with diodes' counts the pins over the limit with them.")
    lines.append("Sources:")
    lines.append("")
    lines += [f"- {source}" for source in sources]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "figures.rst"), "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
