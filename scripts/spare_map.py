#!/usr/bin/env python3
"""Spare-cell map of a mancos_tm layout: each spare with its cluster, type, place and tie nets.

The map is a hand-off view for metal-only ECOs. It is read from the final DEF,
so the places are those of the layout that the sign-off judges.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SPARE_CLUSTERS, SPARE_TIES, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or (os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split())
    missing = [path for path in [args.def_path] + lefs if not os.path.isfile(path)]
    if missing or not lefs:
        print(f"spare_map: missing {', '.join(missing) or 'LEF files'}")
        return 1
    sizes, directions, _ = read_lef(lefs)
    design = read_def(args.def_path)
    if "COMPONENTS" not in design["sections"] or "NETS" not in design["sections"] or not design["units"]:
        print(f"spare_map: {args.def_path} has no COMPONENTS, NETS or UNITS")
        return 1
    dbu = design["units"]

    pins = defaultdict(dict)
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pins[inst][pin] = net_name

    clusters = defaultdict(list)
    for name, item in design["components"].items():
        found = re.match(r"spare_([a-z]\d+)_", name)
        if found:
            clusters[found.group(1)].append(name)
    regions = defaultdict(int)
    for tag in clusters:
        regions[tag[0]] += 1
    if dict(regions) != SPARE_CLUSTERS:
        print(f"spare_map: clusters by region {dict(regions)}, expected {SPARE_CLUSTERS}")
        return 1

    lines = []
    count = 0
    for tag in sorted(clusters, key=lambda tag: ("ncsb".index(tag[0]), tag)):
        members = sorted(clusters[tag])
        centre_x = centre_y = 0.0
        for name in members:
            item = design["components"][name]
            size_x, size_y = sizes[item["master"]]
            centre_x += item["x"] / dbu + size_x / 2
            centre_y += item["y"] / dbu + size_y / 2
        lines.append(f"cluster {tag} {len(members)} cells, centre {centre_x / len(members):.3f} "
                     f"{centre_y / len(members):.3f}")
        for name in members:
            item = design["components"][name]
            master = item["master"]
            ties = []
            for pin, direction in sorted(directions.get(master, {}).items()):
                if direction in ("INPUT", "OUTPUT"):
                    ties.append(f"{pin}={pins[name].get(pin, '-')}")
            kind = "tie" if master.startswith(SPARE_TIES) else "spare"
            lines.append(f"  {name} {master} {kind} {item['x'] / dbu:.3f} {item['y'] / dbu:.3f} "
                         f"{item['orient']} {' '.join(ties)}")
            count += 1
    with open(args.out, "w") as out:
        out.write(f"# Spare-cell map of {os.path.basename(args.def_path)}, written by scripts/spare_map.py\n")
        out.write("# cluster TAG CELLS, centre X Y (um, mean of its cells' centres)\n")
        out.write("#   instance cell kind x y orientation (lower left, um) pin=net ... "
                  "(inputs on the cluster's tie nets, outputs open: '-')\n")
        out.write("\n".join(lines) + "\n")
    print(f"spare_map: {count} cells in {len(clusters)} clusters written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
