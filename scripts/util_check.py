#!/usr/bin/env python3
"""Utilization of the floorplan and of the latest layout."""

import argparse
import os
import sys

from layout_reader import PHYSICAL_ONLY, LayoutError, core_box, read_def, read_lef
from pending_list import pending_rows

# The floorplan is sized for this utilization of cells and macros
TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0


def utilization(path, sizes, classes):
    design = read_def(path)
    units = design["units"]
    x0, y0, x1, y1 = core_box(design, sizes)
    core = (x1 - x0) * (y1 - y0) / units ** 2
    # Filler and decap cells are left out, and taps are shown apart
    cells = macros = physical = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0}
    missing = set()
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macros += area
            counts["macros"] += 1
        elif master.startswith("TAPCELL"):
            physical += area
            counts["physical"] += 1
        elif master.startswith(PHYSICAL_ONLY):
            continue
        else:
            cells += area
            counts["cells"] += 1
    if missing:
        raise LayoutError(f"{path}: no LEF for {', '.join(sorted(missing)[:6])}")
    return {"core": core, "width": (x1 - x0) / units, "height": (y1 - y0) / units, "cells": cells,
            "macros": macros, "physical": physical, "counts": counts,
            "pct": 100.0 * (cells + macros) / core, "pct_physical": 100.0 * (cells + macros + physical) / core}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written from the floorplan database")
    parser.add_argument("--layout", required=True, help="6_final.def, or 3_place.def before routing")
    parser.add_argument("--lef", nargs="*", default=None, help="cell and macro LEFs (default SC_LEF and ADDITIONAL_LEFS)")
    parser.add_argument("--pending", default="tb/pending", help="pending list; a row 'utilization' holds a miss open")
    args = parser.parse_args()

    lefs = args.lef if args.lef is not None else \
        os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    missing = [path for path in [args.floorplan, args.layout] + lefs if not os.path.isfile(path)]
    if missing or not lefs:
        print(f"util-check: missing {', '.join(missing) or 'LEF files (SC_LEF, ADDITIONAL_LEFS)'}")
        print("FAIL util-check")
        return 1

    sizes, classes = read_lef(lefs)
    figures = {}
    for stage, path in (("floorplan", args.floorplan), ("layout", args.layout)):
        print(f"util-check: reading {path}")
        try:
            figures[stage] = utilization(path, sizes, classes)
        except (LayoutError, OSError, ValueError, IndexError) as error:
            print(f"util-check: {error}")
            print("FAIL util-check")
            return 1

    # Report both stages
    layout_name = "final" if os.path.basename(args.layout).startswith("6_") else "placed"
    print(f"  {'stage':10} {'core um2':>10} {'cells':>7} {'cell um2':>9} {'macros':>6} {'macro um2':>9} "
          f"{'util':>6} {'with taps':>9}")
    for stage, label in (("floorplan", "floorplan"), ("layout", layout_name)):
        figure = figures[stage]
        print(f"  {label:10} {figure['core']:10.0f} {figure['counts']['cells']:7d} {figure['cells']:9.0f} "
              f"{figure['counts']['macros']:6d} {figure['macros']:9.0f} {figure['pct']:5.1f}% "
              f"{figure['pct_physical']:8.1f}%")
    if layout_name == "placed":
        print("util-check: no final layout yet, so the placed design stands in for it")
    if abs(figures["floorplan"]["core"] - figures["layout"]["core"]) > 0.01:
        print(f"util-check: note that the core changed from {figures['floorplan']['core']:.0f} to "
              f"{figures['layout']['core']:.0f} um2 after the floorplan")

    floorplan = figures["floorplan"]["pct"]
    if abs(floorplan - TARGET_PCT) > TOLERANCE_PCT:
        print(f"util-check: floorplan utilization {floorplan:.1f}% is outside {TARGET_PCT:.0f} +- "
              f"{TOLERANCE_PCT:.0f}%")
        rows = pending_rows(args.pending)
        if "utilization" in rows:
            print(f"util-check: open in {args.pending}: {rows['utilization']}")
            print("OPEN util-check")
            return 0
        print("FAIL util-check")
        return 1
    print(f"util-check: floorplan utilization {floorplan:.1f}%, target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%")
    print("PASS util-check")
    return 0


if __name__ == "__main__":
    # A crash fails the check like any other fault
    try:
        sys.exit(main())
    except Exception as error:
        print(f"util-check: stopped by {type(error).__name__}: {error}")
        print("FAIL util-check")
        sys.exit(1)
