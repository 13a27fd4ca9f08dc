#!/usr/bin/env python3
"""Hand-off constraints, each read in a fresh timer session on the routed netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"SS": "SLOW_LIB_FILES", "TT": "TYPICAL_LIB_FILES", "FF": "FAST_LIB_FILES"}
MESSAGE = re.compile(r"\b(warning|error)\b", re.I)

SESSION = """\
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {design}
puts "check_sdc: reading constraints"
read_sdc {sdc}
puts "check_sdc: constraints read"
puts "check_sdc: clocks [llength [all_clocks]]"
check_setup -verbose
puts "check_sdc: done"
"""


def check(sdc, arguments, session):
    name = os.path.basename(sdc)
    corner = next((corner for corner in CORNERS if re.search(rf"_{corner}\.sdc$", name)), None)
    if corner is None:
        return name, False, [f"no corner in the file name {name}"]
    libraries = os.environ.get(CORNERS[corner])
    if not libraries:
        return name, False, [f"{CORNERS[corner]} is not set"]
    if not os.path.isfile(sdc):
        return name, False, [f"{sdc} is missing"]
    script = os.path.join(arguments.work, f"check_sdc_{name}.tcl")
    log = os.path.join(arguments.work, f"check_sdc_{name}.log")
    with open(script, "w") as stream:
        stream.write(SESSION.format(libraries=libraries, netlist=arguments.netlist, design=arguments.design, sdc=sdc))
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(session) + [script], stdout=stream, stderr=subprocess.STDOUT).returncode

    # Every message while the constraints are read is a fault
    findings, notes, phase = [], [], "libraries"
    with open(log) as stream:
        for line in stream:
            line = line.rstrip()
            if line == "check_sdc: reading constraints":
                phase = "reading"
            elif line == "check_sdc: constraints read":
                phase = "setup"
            elif line == "check_sdc: done":
                phase = "done"
            elif phase == "reading" and line.strip():
                findings.append(line)
            elif phase == "setup" and line.startswith("Warning: There are"):
                notes.append(line.replace("Warning: ", "check_setup: "))
            elif line.startswith("check_sdc: clocks"):
                notes.append(line.replace("check_sdc: ", ""))
    if status or phase != "done":
        findings.append(f"session ended with {status} while {phase}, see {log}")
    return name, not findings, findings + [f"note: {note}" for note in notes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    session = os.environ.get("TIMER_SESSION")
    if not session:
        sys.exit("check_sdc: FAIL: TIMER_SESSION is not set")
    if not os.path.isfile(arguments.netlist):
        sys.exit(f"check_sdc: FAIL: {arguments.netlist} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # Read each file in a session of its own
    print(f"check_sdc: {len(arguments.sdc)} files on {arguments.netlist}, {arguments.jobs} at a time")
    start = time.time()
    failed = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for name, passed, lines in pool.map(lambda sdc: check(sdc, arguments, session), arguments.sdc):
            print(f"check_sdc: {name}: {'pass' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
            for line in lines:
                print(f"check_sdc:   {line}")
            if not passed:
                failed.append(name)
    if failed:
        sys.exit(f"check_sdc: FAIL: {' '.join(failed)}")
    print("check_sdc: every file read with nothing unmatched")


if __name__ == "__main__":
    main()
