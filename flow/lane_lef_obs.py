#!/usr/bin/env python3
"""Holds the obstructions of the lane's abstract at one box on every layer."""
import argparse
import re
import sys

# the extent of the routed lanes of runs L7 and L10 (whose wires reached 2.795 um from the
# south edge), the widest so far; the writer bloats each layer's shapes to their own extent,
# which moved by 2.88 um between ECO rounds (run L8) and so broke the match between the top's
# layout and the lane's final views
BOX = (0.335, 2.795, 1048.945, 1697.22)
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"lane_lef_obs: no OBS section in {args.lef}")
    section = text[start:end]
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", section)
    if not rects:
        sys.exit(f"lane_lef_obs: no obstruction in {args.lef}")
    for rect in rects:
        x1, y1, x2, y2 = map(float, rect)
        if x1 < BOX[0] or y1 < BOX[1] or x2 > BOX[2] or y2 > BOX[3]:
            sys.exit(f"lane_lef_obs: obstruction {rect} reaches past {BOX}")
    # every layer up to the lane's top routing layer, so that the abstract of the placed lane,
    # which has no signal wires yet, is the same as the routed lane's
    held = "".join(f"\n    LAYER {layer} ;\n     RECT  %.3f %.3f %.3f %.2f ;" % BOX for layer in LAYERS)
    open(args.lef, "w").write(text[:start] + "\n  OBS" + held + text[end:])
    print(f"lane_lef_obs: {len(rects)} obstructions held at {BOX}")


if __name__ == "__main__":
    main()
