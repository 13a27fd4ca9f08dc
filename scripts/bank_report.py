#!/usr/bin/env python3
"""Bank read latency, and slack and routed length of every bank-to-lane path."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

from layout_reader import LayoutError, read_lef, read_pin_directions
from netlist_reader import read_verilog

# Latency bound and the cells of the crossbar
MAX_LATENCY = 7
BANK = re.compile(r"^u_xbar/g_group\[(\d+)\]\.u_group/g_bank\[(\d+)\]\.u_bank/u_macro$")
LANE_REGISTER = re.compile(r"^g_lane\[(\d+)\]\.u_lane/")
REQUEST_ORIGIN = re.compile(r"^(g_lane\[\d+\]\.u_lane/|u_xbar/u_allocator/)")
REGISTER = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
STOP = ("ICG", "TIE", "TAPCELL", "FILLER", "DECAP")
MACRO_INPUTS = r"(addr_in\[\d+\]|ce_in|we_in)"


class Netlist:
    def __init__(self, components, nets, directions, classes):
        self.master = {component["name"]: component["master"] for component in components}
        self.kind = {}
        for name, master in self.master.items():
            if classes.get(master) == "BLOCK":
                self.kind[name] = "macro"
            elif master.startswith(REGISTER):
                self.kind[name] = "register"
            elif master.startswith(STOP):
                self.kind[name] = "stop"
            else:
                self.kind[name] = "logic"
        self.net_of = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        unknown = set()
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                master = self.master.get(instance)
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                    continue
                self.net_of[(instance, pin)] = net
                self.pins[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = instance
                    self.outputs[instance].append(pin)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(pin)
        if unknown:
            raise LayoutError(f"pins of no known direction: {', '.join(sorted(unknown)[:6])}")

    # Registers whose D input the nets reach through logic
    def forward(self, nets):
        queue = list(nets)
        seen = set(queue)
        registers = set()
        while queue:
            for instance, pin in self.loads[queue.pop()]:
                kind = self.kind[instance]
                if kind == "register" and pin == "D":
                    registers.add(instance)
                elif kind == "logic":
                    for output in self.outputs[instance]:
                        net = self.net_of.get((instance, output))
                        if net and net not in seen:
                            seen.add(net)
                            queue.append(net)
        return registers

    # Registers that drive the nets through logic
    def backward(self, nets):
        queue = list(nets)
        seen = set(queue)
        registers = set()
        while queue:
            instance = self.driver.get(queue.pop())
            if instance is None:
                continue
            kind = self.kind[instance]
            if kind == "register":
                registers.add(instance)
            elif kind == "logic":
                for pin in self.inputs[instance]:
                    net = self.net_of.get((instance, pin))
                    if net and net not in seen:
                        seen.add(net)
                        queue.append(net)
        return registers

    def pin_nets(self, instance, pattern):
        return [net for pin, net in self.pins[instance].items() if re.fullmatch(pattern, pin)]

    def output_nets(self, registers):
        return [self.net_of[(register, pin)] for register in registers for pin in self.outputs[register]
                if (register, pin) in self.net_of]


# Register stages from the macro's read data to each lane's input register
# Each stage keeps the registers of the stage before that reach it, so each lane's segments can be cut.
def read_stages(netlist, macro, lanes):
    stages = []
    links = []
    seen = set()
    found = {}
    previous = {macro}
    for stage in range(1, MAX_LATENCY + 1):
        registers = set()
        stage_links = defaultdict(set)
        for register in previous:
            nets = netlist.pin_nets(macro, r"rd_out\[\d+\]") if register == macro else netlist.output_nets([register])
            for reached in netlist.forward(nets) - seen:
                registers.add(reached)
                stage_links[reached].add(register)
        if not registers:
            break
        seen |= registers
        stages.append(registers)
        links.append(stage_links)
        for register in registers:
            lane = LANE_REGISTER.match(register)
            if lane and int(lane.group(1)) not in found:
                found[int(lane.group(1))] = stage
        if len(found) == lanes:
            break
        previous = {register for register in registers if not LANE_REGISTER.match(register)}
        if not previous:
            break
    return found, stages, links


# Register stages from the grant and request registers to the macro's input pins, origin first
def request_chain(netlist, macro):
    frontier = netlist.pin_nets(macro, MACRO_INPUTS)
    chain = []
    seen = set()
    for _ in range(MAX_LATENCY + 1):
        registers = netlist.backward(frontier) - seen
        if not registers:
            return None
        origin = {register for register in registers if REQUEST_ORIGIN.match(register)}
        if origin:
            return [origin] + chain
        chain.insert(0, registers)
        seen |= registers
        frontier = [netlist.net_of[(register, "D")] for register in registers if (register, "D") in netlist.net_of]
    return None


# Registers of each stage that lead to one lane's input register
def lane_segments(stages, links, lane, stage_count):
    chain = [{register for register in stages[stage_count - 1]
              if (match := LANE_REGISTER.match(register)) and int(match.group(1)) == lane}]
    for stage in range(stage_count - 1, 0, -1):
        chain.insert(0, {source for register in chain[0] for source in links[stage][register]
                         if source in stages[stage - 1]})
    return chain


# Keep the origin registers that belong to the allocator or to this lane
def lane_origin(origin, lane):
    return {register for register in origin
            if not (match := LANE_REGISTER.match(register)) or int(match.group(1)) == lane}


def run_session(session, script, env, log_path, timeout):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(session) + [script], stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **env), timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    print(f"bank-report: {os.path.basename(script)} ended ({status}) in {time.time() - start:.0f} s, log {log_path}")
    return status


def read_figures(path, failures):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["path"] and len(words) == 9:
                figures[words[1]] = {"slack": float(words[2]), "length": float(words[3]), "nets": int(words[4]),
                                     "distance": float(words[5]), "start": words[6], "end": words[7],
                                     "place": words[8]}
            elif words[:1] == ["nopath"] and len(words) == 2:
                figures[words[1]] = None
            else:
                failures.append(f"{path}:{number}: line not understood")
    return figures


# Name a file of the checkout by its relative path
def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def edge_label(first, last):
    return f"{first}-{last}"


def main():
    build = os.environ.get("BUILD_DIR", "build/mancos_tm")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(build, "7_eco.v"))
    parser.add_argument("--db", default=os.path.join(build, "7_eco.odb"))
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner (slow, fast); default the ECO's extraction for both")
    parser.add_argument("--estimate", choices=["place", "tree"],
                        help="time a database before routing by wires estimated from placement, with ideal "
                             "clocks (place) or the built tree (tree), in place of extracted parasitics")
    parser.add_argument("--latency-only", action="store_true", help="count the latency of the netlist, no timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "1")))
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--script", default="scripts/bank_report.tcl")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def fail(message):
        print(f"bank-report: {message}")
        print("FAIL bank-report")
        return 1

    # Check the inputs
    lefs = os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    corners = {"slow": os.environ.get("SLOW_LIB_FILES", "").split(),
               "fast": os.environ.get("FAST_LIB_FILES", "").split()}
    parasitics = {corner: os.path.join(build, "7_eco.spef") for corner in corners}
    for pair in args.spef:
        corner, _, path = pair.partition("=")
        if corner not in corners or not path:
            return fail(f"--spef {pair}: give slow=FILE or fast=FILE")
        parasitics[corner] = path
    if args.estimate:
        if args.spef:
            return fail("give either --spef or --estimate")
        parasitics = {corner: f"estimate:{args.estimate}" for corner in corners}
    session = os.environ.get("LAYOUT_SESSION", "").strip()
    needed = [args.netlist] + lefs
    if not args.latency_only:
        if not session:
            return fail("LAYOUT_SESSION is not set; run through make bank-report")
        needed += [args.db, args.sdc, args.script] + corners["slow"] + corners["fast"]
        needed += [path for path in parasitics.values() if not path.startswith("estimate:")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing or not lefs or (not args.latency_only and not all(corners.values())):
        return fail(f"missing {', '.join(missing) or 'SC_LEF, ADDITIONAL_LEFS, SLOW_LIB_FILES or FAST_LIB_FILES'}")
    os.makedirs(args.work, exist_ok=True)

    # Read the netlist
    print(f"bank-report: reading {shown(args.netlist)}")
    try:
        _, classes = read_lef(lefs)
        directions = read_pin_directions(lefs)
        components, nets = read_verilog(args.netlist, directions)
        netlist = Netlist(components, nets, directions, classes)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        return fail(str(error))

    # Count the register edges from every bank to every lane
    banks = {}
    for name in netlist.master:
        found = BANK.match(name)
        if found:
            banks[8 * int(found.group(1)) + int(found.group(2))] = name
    if sorted(banks) != list(range(32)):
        return fail(f"{len(banks)} TPC bank macros found, 32 expected")
    failures = []
    latencies = {}
    segments = {}
    for bank, macro in sorted(banks.items()):
        found, stages, links = read_stages(netlist, macro, args.lanes)
        request = request_chain(netlist, macro)
        if request is None:
            failures.append(f"bank {bank}: no grant or request register found behind the macro inputs")
        for lane in range(args.lanes):
            if lane not in found:
                failures.append(f"bank {bank}: read data reach no input register of lane {lane}")
                continue
            if request is None:
                continue
            latencies[(bank, lane)] = (len(request) - 1, found[lane], len(request) + found[lane])
            chain = [lane_origin(request[0], lane)] + request[1:] + [{macro}] + lane_segments(stages, links, lane,
                                                                                                found[lane])
            segments[(bank, lane)] = [(chain[index], chain[index + 1]) for index in range(len(chain) - 1)]
    print(f"bank-report: {len(banks)} banks, {args.lanes} lanes, latency counted from the grant register "
          "(edge 0) to the lane input register")

    # Time each distinct segment at both corners
    paths = {}
    keys = {}
    if not args.latency_only and segments:
        listing_path = os.path.join(args.work, "segments.txt")
        with open(listing_path, "w") as listing:
            for parts in segments.values():
                for sources, targets in parts:
                    identity = (frozenset(sources), frozenset(targets))
                    if identity in keys:
                        continue
                    key = f"s{len(keys)}"
                    keys[identity] = key
                    for source in sorted(sources):
                        pin = "clk" if netlist.kind[source] == "macro" else "CLK"
                        listing.write(f"from {key} {{{source}/{pin}}}\n")
                    for target in sorted(targets):
                        if netlist.kind[target] == "macro":
                            for pin in sorted(netlist.pins[target]):
                                if re.fullmatch(MACRO_INPUTS, pin):
                                    listing.write(f"to {key} {{{target}/{pin}}}\n")
                        else:
                            listing.write(f"to {key} {{{target}/D}}\n")
        print(f"bank-report: {sum(len(parts) for parts in segments.values())} segments, {len(keys)} distinct")
        for corner, delay in (("slow", "max"), ("fast", "min")):
            out = os.path.join(args.work, f"paths_{corner}.txt")
            if os.path.exists(out):
                os.remove(out)
            print(f"bank-report: timing the {corner} corner ({'setup' if delay == 'max' else 'hold'}) "
                  f"on {shown(parasitics[corner])}")
            status = run_session(session, args.script,
                                 {"CHECK_DB": args.db, "CHECK_SDC": args.sdc, "CHECK_LIBS": " ".join(corners[corner]),
                                  "CHECK_SPEF": parasitics[corner], "CHECK_DELAY": delay,
                                  "CHECK_SEGMENTS": listing_path, "CHECK_OUT": out},
                                 os.path.join(args.work, f"timing_{corner}.log"), args.timeout)
            if status != 0 or not os.path.isfile(out):
                failures.append(f"the {corner} timing session failed ({status})")
                paths[corner] = {}
            else:
                paths[corner] = read_figures(out, failures)
        for corner, figures in paths.items():
            untimed = [key for key in keys.values() if figures.get(key) is None]
            if untimed:
                failures.append(f"{len(untimed)} segments without a timed path at the {corner} corner, "
                                f"first {untimed[0]}")

    # Write the report
    def figure(bank, lane, index, corner):
        sources, targets = segments[(bank, lane)][index]
        return paths.get(corner, {}).get(keys.get((frozenset(sources), frozenset(targets))))

    rows = []
    for (bank, lane), parts in sorted(segments.items()):
        for index in range(len(parts)):
            setup = figure(bank, lane, index, "slow")
            hold = figure(bank, lane, index, "fast")
            rows.append((bank, lane, edge_label(index, index + 1), setup, hold))

    # Summarize each bank; segments that every bank shares do not tell banks apart
    users = defaultdict(set)
    for (bank, lane), parts in segments.items():
        for sources, targets in parts:
            users[(lane, keys.get((frozenset(sources), frozenset(targets))))].add(bank)
    summary = {}
    for (bank, lane), parts in sorted(segments.items()):
        entry = {"setup": [], "hold": [], "own": [], "length": 0.0, "complete": True}
        for index, (sources, targets) in enumerate(parts):
            setup = figure(bank, lane, index, "slow")
            hold = figure(bank, lane, index, "fast")
            label = edge_label(index, index + 1)
            if setup is None or hold is None:
                entry["complete"] = False
                continue
            entry["setup"].append((setup["slack"], label))
            entry["hold"].append((hold["slack"], label))
            entry["length"] += setup["length"]
            if len(users[(lane, keys.get((frozenset(sources), frozenset(targets))))]) < len(banks):
                entry["own"].append((setup["slack"], label))
        summary[(bank, lane)] = entry
    complete = {key: entry for key, entry in summary.items() if entry["complete"] and entry["own"]}
    labels = [edge_label(index, index + 1) for index in range(max((len(parts) for parts in segments.values()),
                                                                   default=0))]

    # Write the report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"Bank-to-lane paths of {shown(args.netlist)}\n")
        if not args.latency_only:
            report.write(f"Database {shown(args.db)}, setup at the slow corner on {shown(parasitics['slow'])}, hold "
                         f"at the fast corner on {shown(parasitics['fast'])}\n")
            report.write("Slack in ps. Length is the routed wire of the nets on the worst setup path and "
                         "distance the Manhattan distance from its start to its end, both in um.\n")
        report.write("\nLatency in cycles from the grant register (edge 0) to the lane input register\n")
        report.write(f"{'bank':>4}  " + " ".join(f"lane{lane:<2d}" for lane in range(args.lanes))
                     + "  request+bank+read edges\n")
        for bank in sorted(banks):
            cells = [latencies.get((bank, lane)) for lane in range(args.lanes)]
            edges = " ".join(f"{request}+1+{read}" for request, read, _ in filter(None, cells))
            report.write(f"{bank:4d}  " + " ".join(f"{cell[2] if cell else '-':>6}" for cell in cells)
                         + f"  {edges}\n")
        if not args.latency_only:
            report.write("\nWorst setup slack (SS) of each segment, least hold slack (FF) and wire of each bank\n")
            report.write(f"{'bank':>4} {'lane':>4} " + " ".join(f"{label:>7}" for label in labels)
                         + f" {'hold':>7} {'at':>5} {'length':>7}\n")
            for (bank, lane), entry in sorted(summary.items()):
                if not entry["complete"]:
                    report.write(f"{bank:4d} {lane:4d} untimed\n")
                    continue
                hold, hold_at = min(entry["hold"])
                report.write(f"{bank:4d} {lane:4d} " + " ".join(f"{slack:7.1f}" for slack, _ in entry["setup"])
                             + f" {hold:7.1f} {hold_at:>5} {entry['length']:7.1f}\n")
            report.write("\nSegments, edge to edge\n")
            report.write(f"{'bank':>4} {'lane':>4} {'edges':>5} {'setup':>7} {'hold':>7} {'length':>7} "
                         f"{'distance':>8}  worst setup path start > end (x,y of both ends)\n")
            for bank, lane, label, setup, hold in rows:
                if setup is None:
                    report.write(f"{bank:4d} {lane:4d} {label:>5} {'-':>7} {'-':>7}\n")
                    continue
                hold_text = f"{hold['slack']:7.1f}" if hold else f"{'-':>7}"
                report.write(f"{bank:4d} {lane:4d} {label:>5} {setup['slack']:7.1f} {hold_text} "
                             f"{setup['length']:7.1f} {setup['distance']:8.1f}  {setup['start']} > {setup['end']} "
                             f"({setup['place']})\n")
    print(f"bank-report: report written to {shown(args.report)}")

    # Name the worst and best bank by the segments that are not common to all banks
    if complete:
        print(f"  {'bank':>4} {'lane':>4} {'cycles':>6} " + " ".join(f"{label:>7}" for label in labels)
              + f" {'hold':>7} {'length':>7}")
        for (bank, lane), entry in sorted(complete.items()):
            print(f"  {bank:4d} {lane:4d} {latencies[(bank, lane)][2]:6d} "
                  + " ".join(f"{slack:7.1f}" for slack, _ in entry["setup"])
                  + f" {min(entry['hold'])[0]:7.1f} {entry['length']:7.1f}")
        worst = min(complete, key=lambda key: min(complete[key]["own"]))
        best = max(complete, key=lambda key: min(complete[key]["own"]))
        for word, key in (("worst", worst), ("best", best)):
            slack, label = min(complete[key]["own"])
            print(f"bank-report: {word} bank {key[0]} to lane {key[1]}: setup slack {slack:.1f} ps on edges {label}, "
                  f"{complete[key]['length']:.1f} um of wire from edge 0 to the lane")
        shared = min(min(entry["setup"]) for entry in complete.values())
        print(f"bank-report: least setup slack of any segment {shared[0]:.1f} ps on edges {shared[1]}")
        hold_worst = min(complete, key=lambda key: min(complete[key]["hold"]))
        slack, label = min(complete[hold_worst]["hold"])
        print(f"bank-report: least hold slack {slack:.1f} ps, bank {hold_worst[0]} edges {label}")
        # Hold is repaired only once the tree is built, so placement is judged on setup
        judge_hold = args.estimate != "place"
        negative = [key for key, entry in complete.items()
                    if min(entry["setup"])[0] < 0 or (judge_hold and min(entry["hold"])[0] < 0)]
        if negative:
            failures.append(f"negative slack on the paths of {len(negative)} banks, first bank {negative[0][0]}")

    # Judge the latency
    values = sorted({latency for _, _, latency in latencies.values()})
    if len(latencies) != 32 * args.lanes:
        failures.append(f"latency counted for {len(latencies)} of {32 * args.lanes} bank and lane pairs")
    if len(values) > 1:
        by_value = defaultdict(list)
        for (bank, lane), (_, _, latency) in latencies.items():
            by_value[latency].append(f"{bank}.{lane}")
        failures.append("latency differs between banks: " + "; ".join(
            f"{value} cycles from {len(pairs)} ({', '.join(pairs[:4])})" for value, pairs in sorted(by_value.items())))
    if values and values[-1] > MAX_LATENCY:
        failures.append(f"latency {values[-1]} cycles is over the bound of {MAX_LATENCY}")
    if failures:
        for failure in failures:
            print(f"bank-report: {failure}")
        print("FAIL bank-report")
        return 1
    print(f"bank-report: read latency {values[0]} cycles from every bank to every lane, bound {MAX_LATENCY}")
    print("PASS bank-report")
    return 0


if __name__ == "__main__":
    # A crash fails the check like any other fault
    try:
        sys.exit(main())
    except Exception as error:
        print(f"bank-report: stopped by {type(error).__name__}: {error}")
        print("FAIL bank-report")
        sys.exit(1)
