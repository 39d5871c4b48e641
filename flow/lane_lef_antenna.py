"""Gives the pins of the lane's abstract their antenna areas, from the lane's database.

Run with OpenROAD's Python (openroad -python). write_abstract_lef writes no antenna values, so
the top's antenna checker saw no gate behind a lane input and no diffusion behind a lane output.
In run C5 the top's ECO routed u_lane2/coef_data[58] with 150 um of Metal4 from the lane's pin
and joined the pin's antenna diode only by a Metal5 jumper; the flow's check passed, and the
kit's antenna deck made strict (checks/strict_antenna.py) read ratio 298.1 at the gate of the
lane's hold buffer behind that pin. OpenROAD's check_antennas on C5's routed top, read with this
script's abstract, found that net and no other (ratio 257.4 against 200); with the abstract as
written, none.

Each input pin gets ANTENNAMODEL OXIDE1 and ANTENNAGATEAREA, the sum of the gate areas of the
cell inputs on its net in the lane; each output pin gets ANTENNADIFFAREA, the sum of the
diffusion areas of the cell outputs that drive its net. Both on the layer of the pin's port.
"""
import argparse
import re
import sys

import odb


def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "INPUT":
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    gate += sum(area for area, _ in model.getGateArea())
            elif mterm.getIoType() == "OUTPUT":
                diff += sum(area for area, _ in mterm.getDiffArea())
        areas[bterm.getName()] = (bterm.getIoType(), gate, diff)
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    areas = pin_areas(block)
    if not areas:
        sys.exit(f"lane_lef_antenna: no signal pin in {args.odb}")

    text = open(args.lef).read()
    found = set()
    counts = {"gate": 0, "diff": 0}

    def annotate(match):
        name, body = match.group(1), match.group(2)
        if name not in areas:
            return match.group(0)
        found.add(name)
        # the writer gives no antenna lines; any that stand come from an earlier pass
        body = re.sub(r"\n\s*ANTENNA[^\n]*;", "", body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        use = re.search(r"\n(\s*)USE\s+\S+\s*;", body)
        if layer is None or use is None:
            sys.exit(f"lane_lef_antenna: pin {name} has no port layer or USE line in {args.lef}")
        io_type, gate, diff = areas[name]
        indent = use.group(1)
        lines = ""
        if io_type == "INPUT" and gate > 0:
            lines = (f"\n{indent}ANTENNAMODEL OXIDE1 ;"
                     f"\n{indent}ANTENNAGATEAREA {gate:.4f} LAYER {layer.group(1)} ;")
            counts["gate"] += 1
        elif io_type == "OUTPUT" and diff > 0:
            lines = f"\n{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer.group(1)} ;"
            counts["diff"] += 1
        body = body[:use.end()] + lines + body[use.end():]
        return f"  PIN {name}{body}END {name}"

    text = re.sub(r"  PIN (\S+)(.*?)END \1", annotate, text, flags=re.S)
    missing = sorted(set(areas) - found)
    if missing:
        sys.exit(f"lane_lef_antenna: {len(missing)} pins of the database not in {args.lef}: "
                 f"{' '.join(missing[:5])}")
    if counts["gate"] == 0 or counts["diff"] == 0:
        sys.exit(f"lane_lef_antenna: no input or no output pin annotated in {args.lef}")
    open(args.lef, "w").write(text)
    print(f"lane_lef_antenna: {counts['gate']} inputs with gate area, {counts['diff']} outputs "
          f"with diffusion area, of {len(areas)} pins, in {args.lef}")


if __name__ == "__main__":
    main()
