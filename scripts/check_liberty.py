#!/usr/bin/env python3
"""Timing model of one corner against the block's own port timing."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = {"SS": "SLOW_LIB_FILES", "TT": "TYPICAL_LIB_FILES", "FF": "FAST_LIB_FILES"}

# Ports checked, with their clocks
PORTS = [("its_tvalid", "clk"), ("its_tdata[0]", "clk"), ("match_tready", "clk"), ("ring_in_valid", "ring_clk"),
         ("its_tready", "clk"), ("match_tvalid", "clk"), ("ring_out_valid", "ring_clk")]

# The model holds setup and hold exactly as timed. Clock to output is read from
# the model's load table at the SDC's load, between its points, so it gets more room.
TOLERANCE_CHECK_PS = 1.0
TOLERANCE_DELAY_PS = 2.0
OUTPUT_LOAD_FF = 10.0

FIGURE = re.compile(r"^figure (\S+) (setup|hold|late|early|derated_late|derated_early) (-?[\d.]+) (-?[\d.]+)$")
PERIOD = re.compile(r"^period (\S+) ([\d.]+)$")


def fail(message):
    print(f"check_liberty: FAIL: {message}")
    sys.exit(1)


# Read Liberty into nested groups
def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[\w.+\-\[\]!\']+|[(){};:,]', text)
    position = 0

    def group_body():
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                body.append((name, "attribute", value.strip('"')))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    inner = group_body()
                    position += 1
                    body.append((name, "group", (arguments, inner)))
                else:
                    if tokens[position] == ";":
                        position += 1
                    body.append((name, "complex", arguments))
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]!r} after {name}")
        return body

    body = group_body()
    if position != len(tokens) or not body or body[0][0] != "library":
        raise ValueError(f"{path}: not one library group")
    return body[0][2][1]


def find(body, name, kind):
    return [value for entry, entry_kind, value in body if entry == name and entry_kind == kind]


def numbers(text):
    return [float(value) for value in text.split(",")]


# Interpolate a table at the given values of its variables
def lookup(table_group, templates, point):
    (template,), body = table_group
    variables, indices = templates[template]
    values = [numbers(row) for row in find(body, "values", "complex")[0]]
    own = find(body, "index_1", "complex")
    if own:
        indices = [numbers(own[0][0])] + ([numbers(find(body, "index_2", "complex")[0][0])]
                                          if find(body, "index_2", "complex") else indices[1:])

    def along(axis, at):
        for low in range(len(axis) - 1):
            if at <= axis[low + 1] or low == len(axis) - 2:
                return low, (at - axis[low]) / (axis[low + 1] - axis[low])
        return 0, 0.0

    first = along(indices[0], point[variables[0]])
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [value[0] for value in values]
        low, share = first
        return row[low] + share * (row[low + 1] - row[low])
    second = along(indices[1], point[variables[1]])
    (row, row_share), (column, column_share) = first, second

    def at(i, j):
        return values[i][j]
    near = at(row, column) + column_share * (at(row, column + 1) - at(row, column))
    far = at(row + 1, column) + column_share * (at(row + 1, column + 1) - at(row + 1, column))
    return near + row_share * (far - near)


def model_figures(path):
    library = parse_liberty(path)
    templates = {}
    for arguments, body in find(library, "lu_table_template", "group"):
        variables = [find(body, f"variable_{n}", "attribute")[0] for n in (1, 2) if find(body, f"variable_{n}", "attribute")]
        indices = [numbers(find(body, f"index_{n}", "complex")[0][0]) for n in (1, 2) if find(body, f"index_{n}", "complex")]
        templates[arguments[0]] = (variables, indices)
    cells = find(library, "cell", "group")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for container in [cells[0][1]] + [body for _, body in find(cells[0][1], "bus", "group")]:
        for arguments, body in find(container, "pin", "group"):
            pins[arguments[0]] = body
    figures = {}
    for port, clock in PORTS:
        if port not in pins:
            fail(f"{path}: no pin {port}")
        # The load axis counts the block's own wire at the port, which stands as the output pin's capacitance
        own = float(find(pins[port], "capacitance", "attribute")[0])
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": OUTPUT_LOAD_FF + own}
        for _, body in find(pins[port], "timing", "group"):
            if find(body, "related_pin", "attribute") != [clock]:
                continue
            kind = find(body, "timing_type", "attribute")[0]
            if kind in ("setup_rising", "hold_rising"):
                values = [lookup(table, templates, point) for name in ("rise_constraint", "fall_constraint")
                          for table in find(body, name, "group")]
                figures[(port, kind.split("_")[0])] = max(values)
            elif kind == "rising_edge":
                values = [lookup(table, templates, point) for name in ("cell_rise", "cell_fall")
                          for table in find(body, name, "group")]
                # Early times stand in the arcs with an sdf_cond
                if find(body, "sdf_cond", "attribute"):
                    figures[(port, "early")] = min(values)
                else:
                    figures[(port, "late")] = max(values)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    session = os.environ.get("LAYOUT_SESSION")
    libraries = os.environ.get(CORNERS[arguments.corner])
    if not session or not libraries:
        fail(f"LAYOUT_SESSION and {CORNERS[arguments.corner]} must be set")
    for path in (arguments.lib, arguments.sdc):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the model
    print(f"check_liberty: {arguments.corner}: reading {arguments.lib}")
    try:
        model = model_figures(arguments.lib)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"{arguments.lib}: {error}")

    # Time the block
    os.makedirs(arguments.work, exist_ok=True)
    log = os.path.join(arguments.work, f"check_liberty_{arguments.corner}.log")
    environment = dict(os.environ, CHECK_CORNER=arguments.corner, CHECK_LIB_FILES=libraries, CHECK_SDC=arguments.sdc,
                       CHECK_PORTS=" ".join(f"{port} {clock}" for port, clock in PORTS))
    print(f"check_liberty: {arguments.corner}: timing the block, log {log}")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(session) + ["scripts/check_liberty.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    block, periods, finished = {}, {}, False
    with open(log) as stream:
        for line in stream:
            line = line.strip()
            found = FIGURE.match(line)
            if found:
                port, kind, arrival, required = found.groups()
                block[(port, kind)] = (float(arrival), float(required))
            found = PERIOD.match(line)
            if found:
                periods[found.group(1)] = float(found.group(2))
            finished |= line == "check_liberty: done"
    if status or not finished:
        fail(f"timing session ended with {status} before its end, see {log}")
    print(f"check_liberty: {arguments.corner}: timed in {time.time() - start:.0f} s")

    # Compare
    failed = 0
    print(f"check_liberty: {'port':<15} {'figure':<7} {'model ps':>9} {'block ps':>9} {'diff':>6} {'limit':>5}  derated block")
    for port, clock in PORTS:
        kinds = ("setup", "hold") if (port, "setup") in block or (port, "hold") in block else ("late", "early")
        for kind in kinds:
            if (port, kind) not in block or (port, kind) not in model:
                print(f"check_liberty: {port:<15} {kind:<7} missing in {'the block' if (port, kind) not in block else 'the model'}")
                failed += 1
                continue
            arrival, required = block[(port, kind)]
            if kind == "setup":
                figure = arrival - required + periods[port]
            elif kind == "hold":
                figure = required - arrival
            else:
                figure = arrival
            limit = TOLERANCE_CHECK_PS if kind in ("setup", "hold") else TOLERANCE_DELAY_PS
            difference = model[(port, kind)] - figure
            derated = block.get((port, f"derated_{kind}"), (None,))[0]
            verdict = "ok" if abs(difference) <= limit else "FAIL"
            failed += verdict != "ok"
            print(f"check_liberty: {port:<15} {kind:<7} {model[(port, kind)]:9.1f} {figure:9.1f} {difference:6.1f} "
                  f"{limit:5.1f}  {'' if derated is None else f'{derated:.1f}'} {verdict}")
    if failed:
        fail(f"{arguments.corner}: {failed} figures outside the tolerance or missing")
    print(f"check_liberty: {arguments.corner}: pass")


if __name__ == "__main__":
    main()
