#!/usr/bin/env python3
"""Floorplan and scan check of a placed mancos_tm DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

from pending_list import pending_rows

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 5.0
ASPECT_RANGE = (1.0, 1.3)
MIN_CHANNEL = 8.0
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
               "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SOUTH_PORTS = ("ring_", "scan_", "clk", "rst_n")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")

# Spare cells for metal-only ECOs: the mix of one cluster, by kit cell
# (Design specification, Release 2.0: the next base). Centre band clusters
# (spare_c*) also hold a clock gate.
SPARE_MIX = {"NAND2x1": 3, "NOR2x1": 3, "INVx1": 3, "AOI22x1": 2, "OAI22x1": 2, "AO22x1": 1,
             "XOR2x1": 1, "BUFx2": 1, "BUFx4": 1, "HB1xp67": 2, "SDFHx1": 2}
SPARE_CENTRE_MIX = {"ICGx2": 1}
SPARE_TIES = ("TIEHIx1", "TIELOx1")
SPARE_CLUSTERS = {"n": 10, "c": 30, "s": 10, "b": 18}
SPARE_REACH = 45.0
SPARE_CLUSTER_WIDTH = 3.5
SPARE_CLUSTER_HEIGHT = 1.08
SPARE_TIE_LIMIT = 16
SPARE_FLAVOUR = "_ASAP7_75t_L"

failures = []
opened = []
pending = {}


def report(name, passed, detail):
    if not passed and name in pending:
        print(f"OPEN {name}: {detail}; open in the pending list: {pending[name]}")
        opened.append(name)
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def clean(name):
    return name.replace("\\", "")


# LEF: sizes and pin directions
def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions, classes


# DEF: outline, rows, components, pins, nets
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "sections": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if found:
            design["sections"].add(name)
            return [statement.strip() for statement in found.group(1).split(";")
                    if statement.strip().startswith("-")]
        return []

    for statement in section("COMPONENTS"):
        words = statement.split()
        name, master = clean(words[1]), words[2]
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                           statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        design["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        name = clean(words[1])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                          statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "net": clean(net.group(1)) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
        }
    for statement in section("NETS"):
        head = statement.split(None, 2)
        name = clean(head[1])
        connections = [(clean(inst), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        design["nets"][name] = {"connections": connections, "layers": layers}
    return design


def check_spares(design, cells, sizes, directions, dbu):
    """Spare clusters: count, mix, tie-offs, open outputs and reach."""
    clusters = defaultdict(list)
    for name, item in cells.items():
        found = re.match(r"spare_([a-z])(\d+)_", name)
        if name.startswith("spare_"):
            clusters[found.group(1) + found.group(2) if found else "?"].append(name)
    by_region = defaultdict(int)
    for tag in clusters:
        by_region[tag[0]] += 1
    report("spare clusters", dict(by_region) == SPARE_CLUSTERS and "?" not in clusters,
           ", ".join(f"{by_region.get(region, 0)} {region}" for region in SPARE_CLUSTERS)
           + f"; expected {', '.join(f'{count} {region}' for region, count in SPARE_CLUSTERS.items())}"
           + f"; {sum(len(members) for members in clusters.values())} spare cells")

    # Mix of each cluster by kit cell, all LVT
    wrong_mix = []
    faulty = set()
    for tag, members in sorted(clusters.items()):
        wanted = dict(SPARE_MIX)
        if tag.startswith("c"):
            wanted.update(SPARE_CENTRE_MIX)
        found = defaultdict(int)
        ties = 0
        for name in members:
            master = cells[name]["master"]
            if not master.endswith(SPARE_FLAVOUR):
                wrong_mix.append(f"{name} is {master}")
                faulty.add(tag)
                continue
            cell = master[:-len(SPARE_FLAVOUR)]
            if cell in SPARE_TIES:
                ties += 1
            else:
                found[cell] += 1
        if dict(found) != wanted or not ties:
            missing = {cell: count - found.get(cell, 0) for cell, count in wanted.items() if found.get(cell, 0) != count}
            extra = {cell: count for cell, count in found.items() if cell not in wanted}
            wrong_mix.append(f"cluster {tag}: off by {missing or ''}{extra or ''}{'' if ties else ', no tie cell'}")
            faulty.add(tag)
    report("spare mix", bool(clusters) and not wrong_mix,
           f"{len(clusters) - len(faulty)} of {len(clusters)} clusters "
           f"hold the full LVT mix" + (f"; first fault: {wrong_mix[0]}" if wrong_mix else ""))

    # Tie-offs: every spare input on a tie of its own cluster, at most 16 pins a tie;
    # outputs open
    pins = defaultdict(dict)
    net_pins = {}
    for net_name, net in design["nets"].items():
        net_pins[net_name] = net["connections"]
        for inst, pin in net["connections"]:
            pins[inst][pin] = net_name
    untied, open_faults, heavy = [], [], []
    for tag, members in sorted(clusters.items()):
        for name in members:
            master = cells[name]["master"]
            for pin, direction in directions.get(master, {}).items():
                net_name = pins[name].get(pin)
                if direction == "INPUT":
                    drivers = [inst for inst, other in net_pins.get(net_name, ())
                               if inst != "PIN" and cells.get(inst, {}).get("master", "").startswith(SPARE_TIES)]
                    if not drivers or not all(inst.startswith(f"spare_{tag}_") for inst in drivers) \
                            or len(net_pins[net_name]) != 1 + sum(1 for inst, _ in net_pins[net_name]
                                                                  if inst.startswith(f"spare_{tag}_")
                                                                  and inst not in drivers):
                        untied.append(f"{name}/{pin}")
                elif direction == "OUTPUT":
                    cell = master[:-len(SPARE_FLAVOUR)]
                    if cell in SPARE_TIES:
                        loads = len(net_pins.get(net_name, ())) - 1
                        if net_name is None or loads > SPARE_TIE_LIMIT:
                            heavy.append(f"{name} feeds {loads}")
                    elif net_name is not None and len(net_pins.get(net_name, ())) > 1:
                        open_faults.append(f"{name}/{pin}")
    report("spare tie-offs", bool(clusters) and not untied and not heavy,
           f"every spare input on a tie cell of its cluster, at most {SPARE_TIE_LIMIT} pins a tie"
           if not untied and not heavy else
           f"{len(untied)} inputs not tied in their cluster (first {untied[:1]}), {len(heavy)} ties over "
           f"{SPARE_TIE_LIMIT} pins (first {heavy[:1]})")
    # Place: every spare fixed, and every cluster within a box of four rows and SPARE_CLUSTER_WIDTH um
    loose, spread = [], []
    for tag, members in sorted(clusters.items()):
        xs0, ys0, xs1, ys1 = [], [], [], []
        for name in members:
            item = cells[name]
            if item["status"] != "FIXED":
                loose.append(f"{name} is {item['status']}")
            if item["x"] is None:
                continue
            size_x, size_y = sizes[item["master"]]
            xs0.append(item["x"] / dbu)
            ys0.append(item["y"] / dbu)
            xs1.append(item["x"] / dbu + size_x)
            ys1.append(item["y"] / dbu + size_y)
        if xs0 and (max(xs1) - min(xs0) > SPARE_CLUSTER_WIDTH + 1e-6 or max(ys1) - min(ys0) > SPARE_CLUSTER_HEIGHT + 1e-6):
            spread.append(f"cluster {tag} spans {max(xs1) - min(xs0):.2f} x {max(ys1) - min(ys0):.2f} um")
    report("spare places", bool(clusters) and not loose and not spread,
           f"every spare fixed, every cluster within {SPARE_CLUSTER_WIDTH:.1f} x {SPARE_CLUSTER_HEIGHT:.2f} um"
           if not loose and not spread else
           f"{len(loose)} spares not fixed (first {loose[:1]}), {len(spread)} clusters spread (first {spread[:1]})")

    report("spare outputs", bool(clusters) and not open_faults,
           "every spare gate and flip-flop output open" if not open_faults
           else f"{len(open_faults)} outputs drive a load, first {open_faults[0]}")

    # Reach: every other standard cell within SPARE_REACH um (Manhattan) of a
    # cluster's centre, the mean of its cells' centres
    centres = {}
    for tag, members in clusters.items():
        xs, ys = [], []
        for name in members:
            item = cells[name]
            size_x, size_y = sizes[item["master"]]
            xs.append(item["x"] / dbu + size_x / 2)
            ys.append(item["y"] / dbu + size_y / 2)
        centres[tag] = (sum(xs) / len(xs), sum(ys) / len(ys))
    worst = (-1.0, None, None)
    far = 0
    counted = 0
    for name, item in cells.items():
        if name.startswith("spare_") or item["master"].startswith(NOT_LOGIC) or item["x"] is None:
            continue
        size_x, size_y = sizes[item["master"]]
        x, y = item["x"] / dbu + size_x / 2, item["y"] / dbu + size_y / 2
        counted += 1
        best = min(((abs(x - cx) + abs(y - cy), tag) for tag, (cx, cy) in centres.items()),
                   default=(float("inf"), None))
        if best[0] > SPARE_REACH:
            far += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    report("spare reach", bool(centres) and counted > 0 and far == 0,
           f"{counted} cells, {far} beyond {SPARE_REACH:.0f} um; worst {worst[0]:.1f} um, "
           f"{worst[1]} to cluster {worst[2]}")

    # Reach of the clock gates, which only the centre band's clusters hold
    gates = [centre for tag, centre in centres.items() if tag.startswith("c")]
    worst_gate = (-1.0, None)
    for name, item in cells.items():
        if name.startswith("spare_") or item["master"].startswith(NOT_LOGIC) or item["x"] is None:
            continue
        if not item["master"].startswith(("SDF", "DFF", "ICG")):
            continue
        size_x, size_y = sizes[item["master"]]
        x, y = item["x"] / dbu + size_x / 2, item["y"] / dbu + size_y / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in gates), default=float("inf"))
        if distance > worst_gate[0]:
            worst_gate = (distance, name)
    print(f"note spare clock gates: a register lies at most {worst_gate[0]:.1f} um from a centre band "
          f"cluster, at {worst_gate[1]} (no limit; only centre band clusters hold a clock gate)")


def macro_kind(name):
    bank = re.search(r"g_group\[(\d+)\].*g_bank\[(\d+)\]", name)
    if bank:
        return "bank", 8 * int(bank.group(1)) + int(bank.group(2))
    for kind, pattern in (("its", r"g_its\[(\d+)\]"), ("directory", r"g_dir\[(\d+)\]"),
                          ("candidate", r"g_lane\[(\d+)\]")):
        found = re.search(pattern, name)
        if found:
            return kind, int(found.group(1))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = os.environ.get("BUILD_DIR", "build/mancos_tm")
    parser.add_argument("--def", dest="def_path", default=os.path.join(build, "3_place.def"))
    parser.add_argument("--chains", default=os.path.join(
        os.environ.get("REPORTS_DIR", os.path.join(build, "reports")), "scan_chains.txt"))
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "5")))
    parser.add_argument("--pending", default="tb/pending",
                        help="pending list; a row keyed by a check's name, such as utilization, holds its miss open")
    args = parser.parse_args()
    pending.update(pending_rows(args.pending))

    lefs = args.lef or (os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split())
    print(f"check_floorplan: reading {args.def_path}")
    missing = [path for path in [args.def_path] + lefs if not os.path.isfile(path)]
    report("inputs", not missing and bool(lefs),
           "missing " + ", ".join(missing) if missing else f"DEF and {len(lefs)} LEF files")
    if missing or not lefs:
        return 1
    sizes, directions, classes = read_lef(lefs)
    design = read_def(args.def_path)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in design["sections"]:
            report("sections", False, f"no {name} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        report("sections", False, "no UNITS, DIEAREA or ROW")
    if failures:
        return 1
    dbu = design["units"]

    # Outline and utilization
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = (die_x1 - die_x0) / dbu
    height = (die_y1 - die_y0) / dbu
    aspect = width / height
    report("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
           f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    components = design["components"]
    macros = {name: item for name, item in components.items()
              if classes.get(item["master"]) == "BLOCK"}
    cells = {name: item for name, item in components.items() if name not in macros}
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    report("masters", not unknown, f"{len(components)} components" +
           (f", no LEF for {', '.join(unknown[:5])}" if unknown else ""))
    if unknown:
        return 1
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros.values())
    logic_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells.values()
                     if not item["master"].startswith(NOT_LOGIC))
    utilization = 100.0 * (macro_area + logic_area) / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of {core_area:.0f} um2 ({logic_area:.0f} um2 of cells, "
           f"{macro_area:.0f} um2 of macros), target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # Macros: count, outline, grid and overlap
    expected = 38 + args.lanes
    boxes = {}
    for name, item in macros.items():
        size_x, size_y = sizes[item["master"]]
        if item["x"] is None:
            boxes[name] = None
            continue
        if item["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        boxes[name] = (item["x"], item["y"], item["x"] + round(size_x * dbu), item["y"] + round(size_y * dbu))
    unplaced = [name for name, box in boxes.items() if box is None]
    report("macro count", len(macros) == expected and not unplaced,
           f"{len(macros)} macros, {expected} expected" + (f", {len(unplaced)} unplaced" if unplaced else ""))
    placed = {name: box for name, box in boxes.items() if box is not None}
    outside = [name for name, box in placed.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report("macros inside", not outside, f"{len(placed) - len(outside)} of {len(placed)} inside the core"
           + (f"; outside: {outside[0]}" if outside else ""))
    site_x = min(row[0] for row in design["rows"])
    row_y = core[1]
    row_heights = sorted({row[3] - row[1] for row in design["rows"]})
    row_height = row_heights[0]
    site_width = round(0.054 * dbu)
    off_grid = [name for name, box in placed.items()
                if (box[0] - site_x) % site_width or (box[1] - row_y) % row_height]
    report("macro grid", not off_grid, f"{len(placed) - len(off_grid)} of {len(placed)} on the site and row grid"
           + (f"; off: {off_grid[0]}" if off_grid else ""))
    overlaps = []
    names = sorted(placed)
    for index, first in enumerate(names):
        a = placed[first]
        for second in names[index + 1:]:
            b = placed[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append((first, second))
    report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs"
           + (f"; first: {overlaps[0][0]} and {overlaps[0][1]}" if overlaps else ""))

    # Macro rows and orientations
    kinds = defaultdict(dict)
    for name in placed:
        kind, index = macro_kind(name)
        if kind:
            kinds[kind][index] = name
    counts = {kind: len(kinds[kind]) for kind in ("bank", "its", "directory", "candidate")}
    report("macro roles", counts == {"bank": 32, "its": 4, "directory": 2, "candidate": args.lanes},
           ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    plan = {
        "north row": [kinds["its"].get(0), kinds["its"].get(1)] + [kinds["bank"].get(s) for s in range(16)],
        "south row": [kinds["its"].get(2), kinds["its"].get(3)] + [kinds["bank"].get(s) for s in range(16, 32)],
        "candidates": [kinds["candidate"].get(lane) for lane in range(args.lanes)],
        "directories": [kinds["directory"].get(copy) for copy in range(2)],
    }
    for group, members in plan.items():
        if None in members:
            report(f"{group} order", False, "macro missing")
            continue
        by_x = sorted(members, key=lambda name: placed[name][0])
        same_y = len({placed[name][1] for name in members}) == 1
        orients = [components[name]["orient"] for name in members]
        wanted = ["FN" if position % 2 == 0 else "N" for position in range(len(members))]
        channels = [(placed[members[position + 1]][0] - placed[members[position]][2]) / dbu
                    for position in range(0, len(members) - 1, 2)]
        narrow = [channel for channel in channels if channel < MIN_CHANNEL - 1e-6]
        report(f"{group} order", by_x == members and same_y,
               "west to east in index order on one line" if by_x == members and same_y
               else f"order or height differs, first {by_x[0]}")
        report(f"{group} orientation", orients == wanted and not narrow,
               f"pairs MY and R0 facing over channels of {min(channels):.2f} um" if channels and not narrow
               and orients == wanted else f"orientations {' '.join(orients)}, channels {channels}")
    if "north row" in plan and None not in plan["north row"] + plan["south row"]:
        north_y = placed[plan["north row"][0]][1]
        south_y = placed[plan["south row"][0]][1]
        report("row placement", north_y > south_y, f"north row at {north_y / dbu:.2f}, south row at "
               f"{south_y / dbu:.2f} um")
        centre = (placed[plan["south row"][0]][3], north_y)
    else:
        centre = (core[1], core[3])

    # Keep-outs: no cell in a macro or its halo
    no_halo = [name for name in placed if components[name]["halo"] is None]
    report("halos", not no_halo, f"{len(placed) - len(no_halo)} of {len(placed)} macros carry a halo"
           + (f"; none on {no_halo[0]}" if no_halo else ""))
    keepouts = []
    for name, box in placed.items():
        left, bottom, right, top = components[name]["halo"] or (0, 0, 0, 0)
        keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top, name))
    bin_size = 20 * dbu
    bins = defaultdict(list)
    for keepout in keepouts:
        for bx in range(keepout[0] // bin_size, keepout[2] // bin_size + 1):
            for by in range(keepout[1] // bin_size, keepout[3] // bin_size + 1):
                bins[(bx, by)].append(keepout)
    intruders = []
    unplaced_cells = 0
    for name, item in cells.items():
        if item["x"] is None:
            unplaced_cells += 1
            continue
        size_x, size_y = sizes[item["master"]]
        box = (item["x"], item["y"], item["x"] + round(size_x * dbu), item["y"] + round(size_y * dbu))
        for keepout in bins.get((box[0] // bin_size, box[1] // bin_size), ()):
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                intruders.append((name, keepout[4]))
                break
    report("keep-outs", not intruders and not unplaced_cells,
           f"{len(cells)} cells, {len(intruders)} inside a macro halo, {unplaced_cells} unplaced"
           + (f"; first {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))

    # Pins by edge and layer
    def edge_of(pin):
        if pin["x"] is None:
            return None
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        return min(distances, key=distances.get)

    def wanted_edge(name):
        if name.startswith("its_"):
            return "west"
        if name.startswith("tpc_"):
            return "north"
        if name.startswith("match_"):
            return "east"
        if name.startswith(SOUTH_PORTS):
            return "south"
        return None

    wrong_edge, wrong_layer, outside_band, unknown_ports = [], [], [], []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        edge, wanted = edge_of(pin), wanted_edge(name)
        if wanted is None:
            unknown_ports.append(name)
            continue
        if edge != wanted:
            wrong_edge.append(f"{name} on {edge}")
        if pin["layer"] not in EDGE_LAYERS[wanted]:
            wrong_layer.append(f"{name} on {pin['layer']}")
        if wanted in ("west", "east") and not centre[0] <= pin["y"] <= centre[1]:
            outside_band.append(name)
    report("pin edges", not wrong_edge and not unknown_ports and bool(signal_pins),
           f"{len(signal_pins)} signal pins" + (f", {len(wrong_edge)} on a wrong edge ({wrong_edge[0]})"
                                                 if wrong_edge else "")
           + (f", no edge for {unknown_ports[0]}" if unknown_ports else ""))
    report("pin layers", not wrong_layer, "west and east on M4 or M6, north and south on M5 or M7"
           if not wrong_layer else f"{len(wrong_layer)} wrong, first {wrong_layer[0]}")
    report("pin band", not outside_band, "ITS and match pins within the centre band"
           if not outside_band else f"{len(outside_band)} outside, first {outside_band[0]}")

    # Signal layers in the layout and the flow's settings
    high_pins = [name for name, pin in signal_pins.items()
                 if pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER]
    high_nets = [name for name, net in design["nets"].items()
                 if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    settings = []
    flow_files = sorted(os.path.join(args.flow, name) for name in os.listdir(args.flow)
                        if name.endswith(".tcl")) if os.path.isdir(args.flow) else []
    for path in flow_files:
        with open(path) as script:
            for line in script:
                for kind, top in re.findall(r"-(signal|clock)\s+M\d+-M(\d+)", line):
                    if "set_routing_layers" in line:
                        settings.append((os.path.basename(path), kind, int(top)))
    high_settings = [entry for entry in settings if entry[2] > TOP_SIGNAL_LAYER]
    report("signal layers", settings and not high_pins and not high_nets and not high_settings,
           f"{len(settings)} routing layer settings in {args.flow}, top M"
           f"{max((entry[2] for entry in settings), default=0)}; {len(high_pins)} pins and "
           f"{len(high_nets)} nets above M{TOP_SIGNAL_LAYER}")

    # Spare cells
    check_spares(design, cells, sizes, directions, dbu)

    # Scan chains
    if not os.path.isfile(args.chains):
        report("scan chains", False, f"missing {args.chains}")
        return 1
    chains = defaultdict(list)
    listed_clock = {}
    with open(args.chains) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chain, position, name = int(words[0]), int(words[1]), clean(words[2])
            chains[chain].append((position, name))
            listed_clock[name] = words[3] if len(words) > 3 else None
    report("scan chain count", sorted(chains) == list(range(SCAN_CHAINS)),
           f"{len(chains)} chains listed, {SCAN_CHAINS} expected")

    pin_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_of[(inst, pin)] = net_name
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def driver(net_name):
        net = design["nets"].get(net_name)
        if net is None:
            return None
        for inst, pin in net["connections"]:
            if inst == "PIN":
                if design["pins"].get(clean(pin), {}).get("direction") == "INPUT":
                    return ("PIN", clean(pin))
                continue
            master = components.get(inst, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net_name = pin_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net_name = pin_of.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net_name = pin_of.get((source[0], "A"))
            else:
                return None
        return None

    # Follow a net back through buffers and inverter pairs that repair added
    def source_net(net_name):
        inverted = False
        for _ in range(64):
            source = driver(net_name)
            if source is None or source[0] == "PIN":
                break
            master = components[source[0]]["master"]
            match = re.match(r"(?:CK)?(BUF|INV)|HB\d", master)
            if not match:
                break
            inverted ^= match.group(1) == "INV"
            net_name = pin_of.get((source[0], "A"))
        return net_name, inverted

    scan_flops = {name for name, item in cells.items()
                  if item["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, item in cells.items()
                   if item["master"].startswith("SDFH") and name.startswith("spare_")}
    listed = set()
    broken, mixed, ends_on_sync, wrong_clock = [], [], [], []
    lengths = defaultdict(list)
    for chain in sorted(chains):
        members = [name for _, name in sorted(chains[chain])]
        positions = sorted(position for position, _ in chains[chain])
        if positions != list(range(len(members))):
            broken.append(f"chain {chain} positions are not 0 to {len(members) - 1}")
            continue
        listed.update(members)
        previous = port_net.get(f"scan_in[{chain}]")
        for name in members:
            if name not in scan_flops:
                broken.append(f"chain {chain}: {name} is not a scan flop")
                break
            if previous is None or source_net(pin_of.get((name, "SI"))) != (previous, False):
                broken.append(f"chain {chain}: SI of {name} does not come from {previous}")
                break
            previous = pin_of.get((name, "QN"))
        else:
            out_net = port_net.get(f"scan_out[{chain}]")
            if previous is None or out_net is None or source_net(out_net) != (previous, False):
                broken.append(f"chain {chain}: scan_out[{chain}] does not come from the last QN")
        roots = {clock_root(name) for name in members}
        if len(roots) != 1 or None in roots:
            mixed.append(f"chain {chain}: {sorted(str(root) for root in roots)}")
        root = next(iter(roots)) if len(roots) == 1 else None
        if any(listed_clock.get(name) not in (None, root) for name in members):
            wrong_clock.append(chain)
        if members and "sync_stage" in members[-1]:
            ends_on_sync.append(chain)
        lengths[root].append(len(members))
    report("scan chain links", not broken, "every chain runs scan_in[i], SI to QN, scan_out[i]"
           if not broken else f"{len(broken)} faults, first: {broken[0]}")
    report("scan chain clocks", not mixed and not wrong_clock,
           "one clock port per chain, as listed" if not mixed and not wrong_clock
           else f"mixed: {mixed[:2]}, listed clock differs in chains {wrong_clock[:4]}")
    report("scan chain ends", not ends_on_sync, "no chain ends on a synchronizer stage"
           if not ends_on_sync else f"chains {ends_on_sync} end on a synchronizer")
    unlisted = scan_flops - listed
    report("scan coverage", not unlisted and bool(scan_flops) and not listed & spare_flops,
           f"{len(listed - spare_flops)} of {len(scan_flops)} scan flops on chains; "
           f"{len(spare_flops)} spare flip-flops counted apart, {len(listed & spare_flops)} of them on a chain")
    spread = {root: (min(values), max(values)) for root, values in lengths.items()}
    balanced = all(high - low <= 1 for low, high in spread.values())
    report("scan balance", balanced, ", ".join(
        f"{root}: {len(lengths[root])} chains of {low} to {high}" for root, (low, high) in spread.items()))

    if opened:
        print(f"check_floorplan: {len(opened)} open in {args.pending}: {', '.join(opened)}")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
    else:
        print("check_floorplan: no check failed" if opened else "check_floorplan: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
