#!/usr/bin/env python3
# Functional patch by cone copy

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

from layout_reader import LayoutError, read_pin_directions
from netlist_reader import COMMENT, read_verilog

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$")
DRIVE = re.compile(r"^(.*?)x\d+(?:p\d+)?f?_ASAP7_75t_(?:R|L|SL)$")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
SYMMETRIC = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MAJ")


def progress(text):
    print(f"eco_cones: {text}", flush=True)


# Output functions of every combinational cell, and the sequential cells, from Liberty
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                words = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", words)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", words):
                    sequential.add(cell)
                found = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", words)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
                if found and pin:
                    functions[cell][pin] = found.group(1)
    return functions, sequential


# Python expression of a Liberty function over the pin values
def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        expression = "MASK" if expression.strip() == "1" else "0"
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def read_ports(path):
    with open(path) as stream:
        text = COMMENT.sub("", stream.read())
    ports = {}
    for statement in text.split(";"):
        found = PORT.match(statement)
        if not found:
            continue
        kind, high, low, name = found.groups()
        name = name.lstrip("\\")
        if high is None:
            ports[name] = kind
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = kind
    return ports


class Netlist:
    def __init__(self, path, directions, functions, sequential, label):
        progress(f"reading {label} netlist {path}")
        components, nets = read_verilog(path, directions)
        self.master = {item["name"]: item["master"] for item in components}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.pins[instance][pin] = net
                direction = directions[self.master[instance]].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.ports = read_ports(path)
        self.functions = functions
        self.sequential = sequential
        self.directions = directions
        self.values = {}
        self.sparse_values = {}
        progress(f"{label}: {len(self.master)} instances, {len(nets)} nets, {len(self.ports)} ports")

    def is_combinational(self, instance):
        master = self.master[instance]
        return master not in self.sequential and bool(self.functions.get(master))

    # Value of a net over the random patterns; registers, macros and ports are leaves
    def value(self, net, sparse=False):
        values = self.sparse_values if sparse else self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or not self.is_combinational(source[0]):
                values[current] = leaf_value(self.leaf_name(current), sparse)
                stack.pop()
                continue
            instance, pin = source
            inputs = [(name, connected) for name, connected in self.pins[instance].items()
                      if self.directions[self.master[instance]].get(name) == "INPUT"]
            missing = [connected for _, connected in inputs if connected not in values]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: values[connected] for name, connected in inputs}
            function = self.functions[self.master[instance]][pin]
            try:
                values[current] = compiled(function)(defaultdict(int, pins))
            except Exception as error:
                raise LayoutError(f"{instance}: function {function} not evaluated: {error}")
            stack.pop()
        return values[net]

    # Name of a leaf, the same in both netlists for the same source
    def leaf_name(self, net):
        source = self.driver.get(net)
        if source is None:
            if net in self.ports:
                return f"port:{net}"
            return f"undriven:{net}"
        instance, pin = source
        master = self.master[instance]
        if master.startswith("TIELO"):
            return "constant:0"
        if master.startswith("TIEHI"):
            return "constant:1"
        return f"pin:{instance}/{pin}"


_COMPILED = {}


def compiled(function):
    if function not in _COMPILED:
        _COMPILED[function] = compile_function(function)
    return _COMPILED[function]


# Random value of a leaf: even patterns, or sparse ones that hold each leaf at 1 one time in eight
# Sparse patterns find a decode that needs several selects at 0 together. They serve only to find
# changed registers: nets are merged on even patterns alone, since a proof on sparse merges failed.
# The base's scan flops drive QN as the synthesized ones do, so both netlists name the same pin.
def leaf_value(name, sparse=False):
    if name == "constant:0" or name.startswith("undriven:"):
        return 0
    if name == "constant:1":
        return MASK
    seed = name.encode()
    words = []
    for index in range(3 if sparse else 1):
        salt = bytes([index]) if index else b""
        blocks = [hashlib.sha256(seed + salt + counter.to_bytes(4, "little")).digest()
                  for counter in range(WIDTH // 256)]
        words.append(int.from_bytes(b"".join(blocks), "little") & MASK)
    value = MASK
    for word in words:
        value &= word
    return value


def family(master):
    found = DRIVE.match(master)
    return found.group(1) if found else master


# Input pins of a register, macro or clock gate whose next state or function is compared
def compared_pins(netlist, instance):
    master = netlist.master[instance]
    pins = []
    for pin, net in netlist.pins[instance].items():
        if netlist.directions[master].get(pin) != "INPUT":
            continue
        if pin in ("CLK", "SI", "SE") and not master.startswith("ICG"):
            continue
        if master.startswith("ICG") and pin == "CLK":
            continue
        if re.match(r"(clk|CLK)$", pin):
            continue
        pins.append(pin)
    return sorted(pins)


# Tcl literal of a patch: dicts and lists as braced words
def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if not re.fullmatch(r"[^{}\\\s]+", text):
        raise ValueError(f"name not writable as a Tcl word: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Copy the changed registers' cones of a new netlist into a base one")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="patch as JSON")
    args = parser.parse_args()

    try:
        directions = read_pin_directions(args.lef)
        functions, sequential = read_liberty(args.liberty)
        progress(f"{len(functions)} cells read from Liberty, {len(sequential)} sequential")
        base = Netlist(args.base, directions, functions, sequential, "base")
        new = Netlist(args.new, directions, functions, sequential, "new")
    except (LayoutError, OSError) as error:
        sys.exit(f"eco_cones: {error}")

    # Registers, clock gates and macros of each netlist
    def state_elements(netlist):
        return {name for name, master in netlist.master.items()
                if master in sequential or not functions.get(master)}
    base_states = state_elements(base)
    new_states = state_elements(new)
    physical = {name for name in base_states if re.match(r"(TAPCELL|FILLER|DECAP)", base.master[name])}
    base_states -= physical
    copies = {name for name in base_states if re.search(r"_copy_\d+$", name)}
    added = sorted(new_states - base_states)
    gone = sorted(name for name in base_states - new_states - copies)
    if gone:
        sys.exit(f"eco_cones: {len(gone)} base registers missing from the new netlist, first {gone[:5]}")
    progress(f"{len(new_states)} registers, gates and macros in the new netlist, {len(added)} of them new")

    # Compare each kept register's inputs over random patterns
    changed = []
    for name in sorted(new_states & base_states):
        for pin in compared_pins(new, name):
            new_net = new.pins[name].get(pin)
            base_net = base.pins[name].get(pin)
            if new_net is None or base_net is None:
                sys.exit(f"eco_cones: {name}/{pin} unconnected in one netlist")
            if new.value(new_net) != base.value(base_net) or \
                    new.value(new_net, sparse=True) != base.value(base_net, sparse=True):
                changed.append((name, pin))
    progress(f"{len(changed)} register inputs changed: {' '.join(f'{n}/{p}' for n, p in changed[:40])}")

    # Index the base's nets by value; nets that random patterns never toggle match only by structure
    by_value = {}
    for net in list(base.driver) + [p for p, kind in base.ports.items() if kind == "input"]:
        value = base.value(net)
        ones = bin(value).count("1")
        if 64 <= ones <= WIDTH - 64:
            by_value.setdefault(value, net)

    # Copy the cones, reusing every base net of equal value
    mapping = {}
    cells = []
    nets = []
    structure = {}

    def reference(net):
        if net in mapping:
            return mapping[net]
        source = new.driver.get(net)
        if source is None:
            if net in new.ports:
                mapping[net] = {"base": net}
                return mapping[net]
            sys.exit(f"eco_cones: undriven net {net} in a changed cone")
        instance, pin = source
        master = new.master[instance]
        if master.startswith("TIELO") or master.startswith("TIEHI"):
            mapping[net] = {"constant": 0 if master.startswith("TIELO") else 1}
            return mapping[net]
        if instance in base_states:
            base_net = base.pins[instance].get(pin)
            if base_net is None:
                sys.exit(f"eco_cones: base {instance}/{pin} unconnected")
            mapping[net] = {"base": base_net}
            return mapping[net]
        if instance in added:
            name = f"{args.prefix}_net_{len(nets)}"
            nets.append(name)
            mapping[net] = {"new": name}
            return mapping[net]
        value = new.value(net)
        if value in by_value:
            mapping[net] = {"base": by_value[value]}
            return mapping[net]
        return None

    def copy_cone(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if reference(net) is not None:
                stack.pop()
                continue
            instance, pin = new.driver[net]
            inputs = {name: connected for name, connected in new.pins[instance].items()
                      if directions[new.master[instance]].get(name) == "INPUT"}
            missing = [connected for connected in inputs.values() if reference(connected) is None]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            key = (family(new.master[instance]), pin,
                   tuple(sorted((name, json.dumps(reference(c), sort_keys=True)) for name, c in inputs.items())))
            if key in structure:
                mapping[net] = structure[key]
                continue
            name = f"{args.prefix}_net_{len(nets)}"
            nets.append(name)
            mapping[net] = {"new": name}
            structure[key] = mapping[net]
            connections = {name_: reference(c) for name_, c in inputs.items()}
            connections[pin] = mapping[net]

            # A cell of two outputs, such as an adder, serves both nets where the other is not yet placed
            for output, connected in new.pins[instance].items():
                if directions[new.master[instance]].get(output) != "OUTPUT" or connected == net:
                    continue
                if connected not in mapping:
                    other = f"{args.prefix}_net_{len(nets)}"
                    nets.append(other)
                    mapping[connected] = {"new": other}
                    connections[output] = mapping[connected]
            cells.append({"name": f"{args.prefix}_cell_{len(cells)}", "master": new.master[instance],
                          "synthesized": instance, "pins": connections})

    reconnect = []
    for name, pin in changed:
        copy_cone(new.pins[name][pin])
        reconnect.append({"instance": name, "pin": pin, "net": reference(new.pins[name][pin]),
                          "old": base.pins[name][pin]})
    registers = []
    for name in added:
        master = new.master[name]
        connections = {}
        for pin, net in new.pins[name].items():
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                connections[pin] = reference(net)
            elif pin == "CLK" or (master.startswith("ICG") and pin == "SE"):
                continue
            else:
                copy_cone(net)
                connections[pin] = reference(net)
        clock_net = new.pins[name]["CLK"]
        source = new.driver.get(clock_net)
        if source is None:
            clock = {"port": clock_net}
        elif new.master[source[0]].startswith("ICG"):
            clock = {"gate": source[0]}
        else:
            sys.exit(f"eco_cones: clock of {name} comes from {source[0]}")
        registers.append({"name": name, "master": master, "pins": connections, "clock": clock})

    patch = {"changed": [f"{n}/{p}" for n, p in changed], "registers": registers, "cells": cells,
             "nets": nets, "reconnect": reconnect}
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as stream:
        stream.write("# Written by scripts/eco_cones.py\n")
        stream.write(f"set patch {tcl_word(patch)}\n")
    masters = defaultdict(int)
    for cell in cells:
        masters[family(cell["master"])] += 1
    progress(f"{len(registers)} new registers and clock gates, {len(cells)} new gates "
             f"({', '.join(f'{k} {v}' for k, v in sorted(masters.items()))}), {len(reconnect)} inputs reconnected")
    progress(f"patch: {args.out}")


if __name__ == "__main__":
    main()
