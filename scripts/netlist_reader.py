"""Flat Verilog netlists for the check scripts."""

import re

from layout_reader import LayoutError

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{.*?\}|[^(){}]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
CONSTANT = re.compile(r"^\d*'[bhdo]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] + text[1:][len(text[1:].split()[0]):].strip()
    return text


def split_concatenation(text):
    return [part.strip() for part in text.strip()[1:-1].split(",") if part.strip()]


# Instances and net connections of a flat netlist: ([{name, master}], {net: [(instance, pin)]})
# A bus pin given as a concatenation takes its bits from the highest index down, as the LEF numbers them.
def read_verilog(path, directions):
    with open(path) as stream:
        text = COMMENT.sub("", stream.read())
    components = []
    nets = {}
    alias = {}

    def find(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    statements = text.split(";")
    for statement in statements:
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            found = ASSIGN.match(statement)
            if not found:
                raise LayoutError(f"{path}: assign not understood: {statement.strip()[:80]}")
            left, right = net_name(found.group(1)), net_name(found.group(2))
            if not CONSTANT.match(right):
                alias[find(left)] = find(right)
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise LayoutError(f"{path}: statement not understood: {statement.strip()[:80]}")
        master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        if master not in directions:
            raise LayoutError(f"{path}: instance {name} of unknown cell {master}")
        components.append({"name": name, "master": master})
        pins = directions[master]
        for pin, connected in CONNECTION.findall(body):
            if connected.startswith("{"):
                bits = split_concatenation(connected)
                indices = sorted((int(key[len(pin) + 1:-1]) for key in pins
                                  if key.startswith(pin + "[") and key.endswith("]")), reverse=True)
                if len(indices) != len(bits):
                    raise LayoutError(f"{path}: {name}.{pin} has {len(bits)} bits, the cell {len(indices)}")
                pairs = [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]
            elif connected:
                pairs = [(pin, connected)]
            else:
                pairs = []
            for pin_name, bit in pairs:
                bit = net_name(bit)
                if CONSTANT.match(bit):
                    continue
                nets.setdefault(bit, []).append((name, pin_name))
    merged = {}
    for net, connections in nets.items():
        merged.setdefault(find(net), []).extend(connections)
    if not components:
        raise LayoutError(f"{path}: no instances")
    return components, merged
