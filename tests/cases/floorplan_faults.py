#!/usr/bin/env python3
"""Write faulty copies of a placed DEF, each breaking one spare-cell rule of the floorplan check.

Each copy goes to OUTDIR/NAME.def, and OUTDIR/expected.txt lists NAME and the
check that must fail on it. The faults:

  no_middle_row  the centre band's middle row of clusters (spare_c10 to c19) removed: cluster count and reach
  slvt_spare     one spare NAND2 of cluster n00 made SLVT: mix
  moved_spare    one spare NAND2 of cluster c05 moved 20 um east and left movable: places
  heavy_tie      the loads of cluster n00's tie net lo1 moved onto lo0 (27 pins): tie-offs
  driven_output  a spare inverter's output joined to a tie net of its cluster: outputs
"""

import argparse
import os
import re
import sys


def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;\n(.*?)^END {section}", text, re.M | re.S)
    if not found:
        raise SystemExit(f"floorplan_faults: no {section} section")
    return found.start(1), found.end(1)


def edit_section(text, section, edit):
    start, end = statements(text, section)
    body = text[start:end]
    return text[:start] + edit(body) + text[end:]


def no_middle_row(text):
    def edit(body):
        kept = [line for line in body.splitlines(keepends=True)
                if not re.match(r"\s*-\s+spare_c1\d_", line)]
        return "".join(kept)
    return edit_section(text, "COMPONENTS", edit)


def slvt_spare(text):
    def edit(body):
        return re.sub(r"(-\s+spare_n00_nand2x1_0\s+)NAND2x1_ASAP7_75t_L\b", r"\1NAND2x1_ASAP7_75t_SL", body,
                      count=1)
    return edit_section(text, "COMPONENTS", edit)


def move_loads(body, source, target, keep_driver):
    parts = re.split(r"(?<=;)", body)
    loads = []
    for index, part in enumerate(parts):
        if re.match(rf"\s*-\s+{source}\s", part):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part.split("+")[0])
            moved = [(inst, pin) for inst, pin in pins if inst != keep_driver]
            loads.extend(moved)
            for inst, pin in moved:
                part = re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)", "", part, count=1)
            parts[index] = part
    for index, part in enumerate(parts):
        if re.match(rf"\s*-\s+{target}\s", part):
            head, space, rest = part.partition("(")
            added = " ".join(f"( {inst} {pin} )" for inst, pin in loads)
            parts[index] = f"{head}{added} {space}{rest}"
    return "".join(parts), loads


def moved_spare(text):
    def edit(body):
        found = re.search(r"(-\s+spare_c05_nand2x1_0\s+\S+\s+\+\s+)(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          body)
        if not found:
            raise SystemExit("floorplan_faults: spare_c05_nand2x1_0 not found")
        moved = f"{found.group(1)}PLACED ( {int(found.group(2)) + 20034} {found.group(3)} )"
        return body[:found.start()] + moved + body[found.end():]
    return edit_section(text, "COMPONENTS", edit)


def heavy_tie(text):
    def edit(body):
        body, loads = move_loads(body, "spare_n00_tie_lo1", "spare_n00_tie_lo0", "spare_n00_lo1")
        if not loads:
            raise SystemExit("floorplan_faults: net spare_n00_tie_lo1 not found or without loads")
        return body
    return edit_section(text, "NETS", edit)


def driven_output(text):
    def edit(body):
        parts = re.split(r"(?<=;)", body)
        done = False
        for index, part in enumerate(parts):
            if re.match(r"\s*-\s+spare_n00_tie_lo0\s", part):
                head, space, rest = part.partition("(")
                parts[index] = f"{head}( spare_n00_invx1_0 Y ) {space}{rest}"
                done = True
        if not done:
            raise SystemExit("floorplan_faults: net spare_n00_tie_lo0 not found")
        return "".join(parts)
    return edit_section(text, "NETS", edit)


FAULTS = {
    "no_middle_row": (no_middle_row, "spare reach"),
    "slvt_spare": (slvt_spare, "spare mix"),
    "moved_spare": (moved_spare, "spare places"),
    "heavy_tie": (heavy_tie, "spare tie-offs"),
    "driven_output": (driven_output, "spare outputs"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "expected.txt"), "w") as expected:
        for name, (fault, check) in FAULTS.items():
            faulty = fault(text)
            if faulty == text:
                raise SystemExit(f"floorplan_faults: {name} changed nothing")
            with open(os.path.join(args.out, f"{name}.def"), "w") as out:
                out.write(faulty)
            expected.write(f"{name}\t{check}\n")
    print(f"floorplan_faults: {len(FAULTS)} faulty copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
