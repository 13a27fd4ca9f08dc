#!/usr/bin/env python3
"""Clock insertion, skew, macro clock lead and clock slew, per mode and corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from statistics import mean

CORNERS = {"SS": "SLOW_LIB_FILES", "TT": "TYPICAL_LIB_FILES", "FF": "FAST_LIB_FILES"}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
PIN = re.compile(r"pin (\S+) (port|tree|register|macro) (.+) (-?[\d.]+|nan|inf|-inf) (-?[\d.]+|nan|inf|-inf)$")
DRIVER = re.compile(r"driver (.+) (\S+)$")

# Macro clocks arrive ahead of the registers that drive their inputs, to cover the macros' hold at FF
LEAD_PS = (40.0, 60.0)
LEAD_CORNER = "FF"
LEAD_MODE = "func"


# Clock-path slew limits of an SDC and the files it sources
def clock_slew_limits(path, seen=None):
    seen = seen or set()
    limits = []
    if path in seen:
        return limits
    seen.add(path)
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "source" and len(words) > 1 and os.path.isfile(words[-1]) \
                and words[-1].startswith("constraints/"):
            limits.extend(clock_slew_limits(words[-1], seen))
        if words[0] == "set_max_transition" and "-clock_path" in words:
            value = next((float(word) for word in words[1:] if re.fullmatch(r"[\d.]+", word)), None)
            if value is None:
                raise ValueError(f"{path}: set_max_transition without a value: {line.strip()}")
            clocks = re.findall(r"get_clocks\s+\{?([^\]}]+)\}?\]", line)
            names = clocks[0].split() if clocks else ["*"]
            limits.append((value, names, line.strip()))
    return limits


def read_figures(path):
    pins = []
    drivers = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            found = PIN.match(line)
            if found:
                clock, kind, name, arrival, slew = found.groups()
                pins.append((clock, kind, name, float(arrival), float(slew)))
                continue
            found = DRIVER.match(line)
            if found:
                drivers[found.group(1)].append(found.group(2))
                continue
            raise ValueError(f"{path}:{number}: line not understood: {line[:120]}")
    return pins, drivers


def spread(values):
    return f"{min(values):8.1f} {max(values):8.1f} {mean(values):8.1f} {max(values) - min(values):8.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="database with a clock tree (default the latest of 7_eco.odb, 6_final.odb, "
                                     "5_2_route.odb and 4_cts.odb)")
    parser.add_argument("--parasitics", choices=("placement", "extract"),
                        help="wire model (default extract on a routed database, else placement)")
    parser.add_argument("--work", required=True, help="folder for each session's figures and log")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, in place of constraints/MODE.sdc")
    parser.add_argument("--script", default="scripts/clock_check.tcl")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    def fail(message):
        print(f"clock-check: {message}")
        print("FAIL clock-check")
        return 1

    session = os.environ.get("LAYOUT_SESSION", "").strip()
    if not session:
        return fail("LAYOUT_SESSION is not set; run through make clock-check")
    build = os.environ.get("BUILD_DIR", "build/mancos_tm")
    database = args.db
    if database is None:
        for name in ("7_eco.odb", "6_final.odb", "5_2_route.odb", "4_cts.odb"):
            if os.path.isfile(os.path.join(build, name)):
                database = os.path.join(build, name)
                break
        else:
            return fail(f"no clock tree yet: no 7_eco.odb, 6_final.odb, 5_2_route.odb or 4_cts.odb in {build}")
    routed = os.path.basename(database).startswith(("5_2", "6_", "7_"))
    parasitics = args.parasitics or ("extract" if routed else "placement")
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    sdc_files = dict(MODES)
    for item in args.sdc:
        mode, _, path = item.partition("=")
        sdc_files[mode] = path
    unknown = [mode for mode in modes if mode not in MODES] + [corner for corner in corners if corner not in CORNERS]
    if unknown:
        return fail(f"unknown mode or corner: {', '.join(unknown)}")
    missing = [path for path in [database, args.script] + [sdc_files[mode] for mode in modes] if not os.path.isfile(path)]
    missing += [CORNERS[corner] for corner in corners if not os.environ.get(CORNERS[corner])]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    try:
        limits = {mode: clock_slew_limits(sdc_files[mode]) for mode in modes}
    except (OSError, ValueError) as error:
        return fail(str(error))
    print(f"clock-check: {database}, wires by {parasitics}, nominal delays without derates")

    # One session for each mode and corner
    os.makedirs(args.work, exist_ok=True)
    failures = []
    results = {}
    for mode in modes:
        for corner in corners:
            figures = os.path.join(args.work, f"{mode}_{corner}.txt")
            log_path = os.path.join(args.work, f"{mode}_{corner}.log")
            if os.path.exists(figures):
                os.remove(figures)
            env = dict(os.environ, CHECK_DB=database, CHECK_SDC=sdc_files[mode], CHECK_MODE=mode,
                       CHECK_CORNER=corner, CHECK_LIBS=os.environ[CORNERS[corner]], CHECK_OUT=figures,
                       CHECK_PARASITICS=parasitics)
            start = time.time()
            try:
                with open(log_path, "w") as log:
                    result = subprocess.run(shlex.split(session) + [args.script], stdout=log,
                                            stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = f"timed out after {args.timeout} s"
            print(f"clock-check: {mode} {corner}: session ended ({status}) in {time.time() - start:.0f} s, "
                  f"log {log_path}")
            if status != 0 or not os.path.isfile(figures):
                failures.append(f"{mode} {corner}: the session failed ({status}); see {log_path}")
                continue
            try:
                results[(mode, corner)] = read_figures(figures)
            except ValueError as error:
                failures.append(str(error))

    # Insertion and skew per clock, at the registers and at the macros
    print(f"\n  {'mode':5} {'corner':6} {'clock':8} {'sinks':9} {'count':>6} {'min':>8} {'max':>8} "
          f"{'mean':>8} {'skew':>8}   (ps)")
    for (mode, corner), (pins, drivers) in results.items():
        clocks = sorted({pin[0] for pin in pins})
        if "clk" not in clocks:
            failures.append(f"{mode} {corner}: no pins found on clk")
        for clock in clocks:
            for kind in ("register", "macro"):
                values = [pin[3] for pin in pins if pin[0] == clock and pin[1] == kind]
                if values:
                    print(f"  {mode:5} {corner:6} {clock:8} {kind + 's':9} {len(values):6d} {spread(values)}")
            if not any(pin[0] == clock and pin[1] == "register" for pin in pins):
                failures.append(f"{mode} {corner}: {clock} reaches no register")

    # Macro clock lead over the registers that drive the macro's inputs
    # The lead is judged against the mean arrival of those registers; their spread is shown beside it.
    print(f"\n  macro clock lead over the mean of its input registers (ps), target {LEAD_PS[0]:.0f} to "
          f"{LEAD_PS[1]:.0f} in {LEAD_MODE} mode at {LEAD_CORNER}")
    print(f"  {'mode':5} {'corner':6} {'macros':>6} {'lowest':>8} {'highest':>8}   registers' spread around the mean")
    for (mode, corner), (pins, drivers) in results.items():
        arrivals = {pin[2]: (pin[0], pin[3]) for pin in pins if pin[1] in ("register", "macro")}
        leads = []
        for macro in sorted({pin[2].rsplit("/", 1)[0] for pin in pins if pin[1] == "macro"}):
            clock, macro_arrival = arrivals.get(f"{macro}/clk", (None, None))
            if macro_arrival is None:
                failures.append(f"{mode} {corner}: no clock arrival at {macro}/clk")
                continue
            driving = [arrivals[driver][1] for driver in drivers.get(macro, [])
                       if driver in arrivals and arrivals[driver][0] == clock]
            if not driving:
                failures.append(f"{mode} {corner}: no register found driving {macro}")
                continue
            centre = mean(driving)
            leads.append((centre - macro_arrival, min(driving) - centre, max(driving) - centre, len(driving), macro))
        if not leads:
            continue
        low, high = min(leads), max(leads)
        print(f"  {mode:5} {corner:6} {len(leads):6d} {low[0]:8.1f} {high[0]:8.1f}   "
              f"{min(lead[1] for lead in leads):.1f} to {max(lead[2] for lead in leads):.1f}")
        if mode == LEAD_MODE and corner == LEAD_CORNER:
            outside = [lead for lead in leads if not LEAD_PS[0] <= lead[0] <= LEAD_PS[1]]
            for lead in outside[:10]:
                print(f"    {lead[4]}: lead {lead[0]:.1f}, registers {lead[1]:.1f} to {lead[2]:.1f} around "
                      f"their mean, {lead[3]} registers")
            if outside:
                failures.append(f"{len(outside)} of {len(leads)} macros outside the clock lead of "
                                f"{LEAD_PS[0]:.0f} to {LEAD_PS[1]:.0f} ps at {LEAD_CORNER}")

    if (LEAD_MODE, LEAD_CORNER) not in results:
        print(f"  note: the lead is judged only in {LEAD_MODE} mode at {LEAD_CORNER}, which this run left out")

    # Slew at every pin of each clock network
    print("\n  clock slew (ps)")
    for (mode, corner), (pins, drivers) in results.items():
        worst = {}
        for clock, kind, name, arrival, slew in pins:
            group = "clock pins" if kind in ("register", "macro") else "tree"
            if (clock, group) not in worst or slew > worst[(clock, group)][0]:
                worst[(clock, group)] = (slew, name)
        for (clock, group), (slew, name) in sorted(worst.items()):
            print(f"  {mode:5} {corner:6} {clock:8} {group:10} worst {slew:7.1f} at {name}")
        if not limits[mode]:
            continue
        over = []
        for value, names, line in limits[mode]:
            for clock, kind, name, arrival, slew in pins:
                if ("*" in names or clock in names) and slew > value:
                    over.append((slew, value, name))
        for slew, value, name in sorted(over, reverse=True)[:10]:
            print(f"    over the limit: {name} {slew:.1f} > {value:.1f}")
        if over:
            failures.append(f"{mode} {corner}: {len(over)} clock pins over the clock-path slew limit")
    for mode in modes:
        if limits[mode]:
            for value, names, line in limits[mode]:
                print(f"clock-check: {mode}: clock slew limit {value:g} ps on {' '.join(names)}")
        else:
            print(f"clock-check: {mode}: the SDC sets no clock-path slew limit, so slews are reported only")

    if failures:
        for failure in failures:
            print(f"clock-check: {failure}")
        print("FAIL clock-check")
        return 1
    print("PASS clock-check")
    return 0


if __name__ == "__main__":
    # A crash fails the check like any other fault
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock-check: stopped by {type(error).__name__}: {error}")
        print("FAIL clock-check")
        sys.exit(1)
