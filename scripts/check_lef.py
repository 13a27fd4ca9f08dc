#!/usr/bin/env python3
"""Abstract against the routed design: pins, layers, edges, obstructions and supply."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Edges of the interfaces; every other pin is on the south edge
EDGES = [("its_", "west"), ("tpc_", "north"), ("match_", "east")]
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
OBSTRUCTION_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SAME_UM = 0.001


def fail(message):
    print(f"check_lef: FAIL: {message}")
    sys.exit(1)


def expected_edge(name):
    return next((edge for prefix, edge in EDGES if name.startswith(prefix)), "south")


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = [edge for edge, touches in (("west", x0 <= SAME_UM), ("east", x1 >= width - SAME_UM),
                                        ("south", y0 <= SAME_UM), ("north", y1 >= height - SAME_UM)) if touches]
    return edges[0] if len(edges) == 1 else "none" if not edges else "corner"


# Read the pins of the routed design
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: UNITS, DIEAREA or PINS missing")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: pin entry not understood: {entry.strip()[:80]}")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not place:
            fail(f"{path}: pin {name} has no direction or place")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not turn")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, ((origin_x + int(a)) / scale, (origin_y + int(b)) / scale,
                           (origin_x + int(c)) / scale, (origin_y + int(d)) / scale))
                  for layer, a, b, c, d in re.findall(
                      r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = dict(direction=direction.group(1), use=use.group(1) if use else "SIGNAL", shapes=shapes)
    if len(pins) != int(section.group(1)):
        fail(f"{path}: {len(pins)} pins read, the section gives {section.group(1)}")
    return (x1 - x0, y1 - y0), pins


# Read the abstract
def read_lef(path):
    size, pins, obstructions = None, {}, defaultdict(int)
    pin, layer, in_obstruction = None, None, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = dict(direction=None, use="SIGNAL", shapes=[])
            elif keyword == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if pin:
                    pins[pin]["shapes"].append((layer, rect))
                elif in_obstruction:
                    obstructions[layer] += 1
                else:
                    fail(f"{path}:{number}: RECT outside a pin or obstruction")
            elif keyword in ("POLYGON", "VIA"):
                fail(f"{path}:{number}: {keyword} is not read by this check")
    if size is None or not pins:
        fail(f"{path}: SIZE or pins missing")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.layout):
        try:
            open(path).close()
        except OSError as error:
            fail(str(error))

    print(f"check_lef: reading {arguments.layout}")
    (width, height), layout = read_def(arguments.layout)
    print(f"check_lef: reading {arguments.lef}")
    size, abstract, obstructions = read_lef(arguments.lef)
    faults = []

    # Compare outline and pin names
    if abs(size[0] - width) > SAME_UM or abs(size[1] - height) > SAME_UM:
        faults.append(f"size {size[0]} x {size[1]} against the die {width} x {height}")
    for name in sorted(set(layout) - set(abstract)):
        faults.append(f"{name}: in the design, not in the abstract")
    for name in sorted(set(abstract) - set(layout)):
        faults.append(f"{name}: in the abstract, not in the design")

    # Compare each signal pin's direction, layer, shape and edge
    edges = Counter()
    for name in sorted(set(layout) & set(abstract)):
        ours, theirs = layout[name], abstract[name]
        if name in SUPPLY:
            continue
        if ours["direction"] != theirs["direction"]:
            faults.append(f"{name}: direction {theirs['direction']}, the design has {ours['direction']}")
        if len(ours["shapes"]) != len(theirs["shapes"]):
            faults.append(f"{name}: {len(theirs['shapes'])} shapes, the design has {len(ours['shapes'])}")
            continue
        for (layer, rect), (abstract_layer, abstract_rect) in zip(sorted(ours["shapes"]), sorted(theirs["shapes"])):
            if layer != abstract_layer:
                faults.append(f"{name}: on {abstract_layer}, the design has {layer}")
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name}: on {layer}, outside {'-'.join(sorted(SIGNAL_LAYERS))}")
            if any(abs(a - b) > SAME_UM for a, b in zip(rect, abstract_rect)):
                faults.append(f"{name}: shape {abstract_rect}, the design has {rect}")
            edge, abstract_edge = edge_of(rect, width, height), edge_of(abstract_rect, *size)
            if edge != abstract_edge or edge != expected_edge(name):
                faults.append(f"{name}: on the {abstract_edge} edge in the abstract and {edge} in the design, "
                              f"expected {expected_edge(name)}")
            edges[(abstract_edge, abstract_layer)] += 1

    # Check the supply pins
    for name, use in SUPPLY.items():
        pin = abstract.get(name)
        if pin is None:
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use or not pin["shapes"] or not layers <= SUPPLY_LAYERS:
            faults.append(f"{name}: use {pin['use']} on {' '.join(sorted(layers)) or 'no layer'}, "
                          f"expected {use} on {' or '.join(sorted(SUPPLY_LAYERS))}")
        if name in layout and len(layout[name]["shapes"]) != len(pin["shapes"]):
            faults.append(f"{name}: {len(pin['shapes'])} shapes, the design has {len(layout[name]['shapes'])}")

    # Check the obstructions
    for layer in OBSTRUCTION_LAYERS:
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}")

    print(f"check_lef: outline {size[0]} x {size[1]} um, {len(abstract)} pins")
    for (edge, layer), count in sorted(edges.items()):
        print(f"check_lef:   {count:5d} signal pins on the {edge} edge on {layer}")
    for name in SUPPLY:
        if name in abstract:
            layers = Counter(layer for layer, _ in abstract[name]["shapes"])
            print(f"check_lef:   {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))
    print("check_lef:   obstructions: " + ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items())))
    if faults:
        for fault in faults[:40]:
            print(f"check_lef:   {fault}")
        fail(f"{len(faults)} faults")
    print("check_lef: pass")


if __name__ == "__main__":
    main()
