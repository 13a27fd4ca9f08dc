#!/usr/bin/env python3
"""Hand-off constraints of one mode and corner, with port delays as numbers.

usage: handoff_sdc.py --sdc MODE.sdc --arrival ARRIVAL.txt --database NAME --out FILE [--no-driving-cell]
"""

import argparse
import os
import re
import sys
import tkinter
from statistics import mean

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-\d.]+)\s+(.+?)\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+/opt/signoff/\S+\s*$")
SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")
PROPAGATE = re.compile(r"if \{\[info exists ::clock_tree_built\][^\n]*\n\s*set_propagated_clock \[all_clocks\]\n\}")


def fail(message):
    sys.exit(f"handoff_sdc: FAIL: {message}")


# Read one corner's arrivals and each port's registers
def read_arrival(path):
    corner, means, latency, registers = None, {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "mean" and len(words) == 3:
                means[words[1]] = float(words[2])
            elif words[0] == "register" and len(words) == 5:
                latency[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "port" and len(words) >= 4 and len(words) == 4 + int(words[3]):
                registers[words[1]] = words[4:]
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()[:100]}")
    if corner is None or not latency or not registers:
        fail(f"{path}: corner, registers or ports missing")
    return corner, means, latency, registers


# Inline the constraints' own sourced files
def inline(path, seen=()):
    if path in seen:
        fail(f"{path} sources itself")
    lines = []
    with open(path) as stream:
        text = stream.read().splitlines()
    # Drop an inlined file's title line
    if seen and text and text[0].startswith("#"):
        text = text[1:]
    for line in text:
        found = SOURCE.match(line)
        if found:
            lines.extend(inline(found.group(1), seen + (path,)))
        elif re.match(r"^\s*source\s", line) and not HELPER.match(line):
            fail(f"{path}: cannot inline '{line.strip()}'")
        else:
            lines.append(line)
    return lines


# Match SDC name patterns against the design's ports
def port_matcher(tcl, ports, unmatched):
    def get_ports(*words):
        found = []
        patterns = [word for word in words if not word.startswith("-")]
        for pattern in patterns:
            for item in tcl.splitlist(pattern):
                for name in tcl.splitlist(item):
                    expression = re.compile("^" + re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                    hits = [port for port in ports if expression.match(port)]
                    if not hits:
                        unmatched.append(name)
                    found.extend(hits)
        return tuple(found)
    return get_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrival", required=True)
    parser.add_argument("--database", required=True, help="name of the database the arrivals were read from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-driving-cell", action="store_true", help="leave out set_driving_cell, for a timing model")
    arguments = parser.parse_args()

    corner, means, latency, registers = read_arrival(arguments.arrival)
    mode = os.path.splitext(os.path.basename(arguments.sdc))[0]
    print(f"handoff_sdc: {mode} at {corner}, {len(latency)} registers, {len(registers)} ports")
    lines = inline(arguments.sdc)
    sources = [arguments.sdc] + [f"constraints/{name}" for name in re.findall(
        r"^\s*source\s+constraints/(\S+)", open(arguments.sdc).read(), re.M)]

    # Mark each port delay for the evaluation below
    clocks = {}
    marked = []
    delays = {}
    for number, line in enumerate(lines):
        found = ARRIVAL.match(line)
        if found:
            clocks[found.group(1)] = found.group(2)
        found = DELAY.match(line)
        if found:
            _, command, variable, side, value, ports = found.groups()
            if variable not in clocks:
                fail(f"{arguments.sdc}: ${variable} is no clock arrival: {line.strip()}")
            delays[number] = dict(command=command, clock=clocks[variable], side=side, budget=float(value),
                                  expression=ports)
            marked.append(f"__delay {number} {ports}")
        elif "{*}$" in line and any(f"$" + name in line for name in clocks):
            fail(f"{arguments.sdc}: clock arrival used in a line not understood: {line.strip()}")
        else:
            marked.append(line)
    if not delays:
        fail(f"{arguments.sdc}: no port delay counts from a clock arrival")

    # Evaluate the constraints with the port names of the design
    tcl = tkinter.Tcl()
    unmatched = []
    tcl.createcommand("get_ports", port_matcher(tcl, list(registers), unmatched))
    resolved = {}
    tcl.createcommand("__delay", lambda number, ports: resolved.__setitem__(int(number), tcl.splitlist(ports)))
    tcl.eval("proc at_mean_arrival {clock} { list -clock $clock }")
    tcl.eval("proc unknown {args} { return {} }")
    tcl.eval("rename source __source; proc source {args} {}")
    try:
        tcl.eval("\n".join(marked))
    except tkinter.TclError as error:
        fail(f"{arguments.sdc}: {error}")
    if unmatched:
        fail(f"{arguments.sdc}: ports match nothing: {' '.join(sorted(set(unmatched)))}")

    # Count each budget from the mean arrival at its group's registers
    table = []
    for number, delay in delays.items():
        ports = resolved.get(number)
        if not ports:
            fail(f"{arguments.sdc}: port delay on line {number + 1} names no port")
        pins = {pin for port in ports for pin in registers[port]}
        own = [latency[pin][1:] for pin in pins if latency[pin][0] == delay["clock"]]
        if not own:
            fail(f"{arguments.sdc}: ports of line {number + 1} ({delay['expression']}) reach no {delay['clock']} register")
        early, late = mean(times[0] for times in own), mean(times[1] for times in own)
        # Take the outside clock late where it makes the path longer, as a reference pin would
        if delay["command"] == "set_input_delay":
            delay["value"] = delay["budget"] + (late if delay["side"] == "-max" else early)
        else:
            delay["value"] = delay["budget"] - (early if delay["side"] == "-max" else late)
        table.append((delay["expression"], delay["side"], delay["clock"], len(ports), len(own), early, late))

    # Write the standalone constraints
    out = []
    out.append(f"# mancos_tm {mode} mode at {corner}, hand-off constraints")
    out.append(f"# Generated by scripts/handoff_sdc.py from {' and '.join(sources)}.")
    out.append("# Port delays are the budgets of those files counted from the mean clock arrival at the registers")
    out.append(f"# that each port group reaches, read at {corner} from {arguments.database} with derates.")
    out.append("# As with a reference pin, the outside clock is late where that makes a path longer: an input's")
    out.append("# -max adds the mean late arrival and its -min the mean early one, and an output's -max subtracts")
    out.append("# the mean early arrival and its -min the mean late one.")
    if arguments.no_driving_cell:
        out.append("# The port driving cells are left out, since a timing model would count them into every arc.")
    out.append("#")
    out.append(f"# {'ports':<46} {'clock':<9} {'ports':>5} {'registers':>9} {'early ps':>8} {'late ps':>8}")
    listed = set()
    for expression, side, clock, port_count, register_count, early, late in table:
        if expression not in listed:
            listed.add(expression)
            out.append(f"# {expression:<46} {clock:<9} {port_count:>5} {register_count:>9} {early:>8.1f} {late:>8.1f}")
    out.append("# Mean of early and late over every register: " +
               ", ".join(f"{clock} {value:.1f} ps" for clock, value in means.items()))
    out.append("")
    text = []
    dropped_driving_cells = False
    for number, line in enumerate(lines):
        if number in delays:
            delay = delays[number]
            indent = line[:len(line) - len(line.lstrip())]
            text.append(f"{indent}{delay['command']} -clock {delay['clock']} {delay['side']} {delay['value']:.1f} "
                        f"{delay['expression']}")
        elif HELPER.match(line) or ARRIVAL.match(line):
            continue
        elif line.strip().startswith("# Budgets count from the mean clock arrival"):
            text.append("# Port delays at the mean clock arrival of this corner")
        elif arguments.no_driving_cell and line.strip().startswith("set_driving_cell"):
            dropped_driving_cells = True
            continue
        elif line.startswith("#") and number == 0:
            continue
        else:
            text.append(line)
    body = "\n".join(text).strip("\n")
    body, count = PROPAGATE.subn("set_propagated_clock [all_clocks]", body)
    if count != 1:
        fail(f"{arguments.sdc}: the clock propagation block was not found")
    body = body.replace("# Propagate clocks once the tree is built", "# Propagate the clocks of the built tree")
    if dropped_driving_cells:
        body = body.replace("# Port drive and load\n", "# Port load\n")
    out.append(body)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"handoff_sdc: wrote {arguments.out}, {len(delays)} port delays")
    for expression, side, clock, port_count, register_count, early, late in table:
        print(f"handoff_sdc:   {expression[:40]:<40} {side} {clock:<8} {early:7.1f} to {late:7.1f} ps over "
              f"{register_count} registers")


if __name__ == "__main__":
    main()
