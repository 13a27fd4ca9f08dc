#!/usr/bin/env python3
"""Hold the final layout of the flow to zero router markers and no negative slack."""

import argparse
import os
import re
import sys


def pending_keys(path):
    """Return the keys that the pending list names."""
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, design, check):
    return any(key in (f"{design}:{check}", f"{design}:{check}:*", f"{design}:*") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mancos_tm")
    parser.add_argument("--design", default="mancos_tm")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--log", help="log with the final slacks (default the ECO round's, logs/7_eco.log)")
    parser.add_argument("--drc", action="append", default=[],
                        help="router marker report (default the route's and the ECO round's)")
    args = parser.parse_args()

    # The ECO round's log holds the slack of the final layout. Its router only
    # reroutes the nets that the round touched, so the first route's markers
    # count as well.
    final_log = args.log or os.path.join(args.build, "logs", "7_eco.log")
    drc_reports = args.drc or [os.path.join(args.build, "reports", name)
                               for name in ("5_2_route_drc.rpt", "7_eco_route_drc.rpt")]
    failures = []
    keys = pending_keys(args.pending)

    # Read the slacks of the final layout
    for path in [final_log] + drc_reports:
        if not os.path.exists(path):
            print(f"check_route: FAIL, {path} is missing")
            return 1
    text = open(final_log).read()
    slacks = {}
    for kind in ("max", "min"):
        found = re.findall(rf"^worst slack {kind} (-?[0-9.]+|INF)$", text, re.MULTILINE)
        if not found:
            print(f"check_route: FAIL, no 'worst slack {kind}' line in {final_log}")
            return 1
        slacks[kind] = float(found[-1])
    print(f"check_route: {final_log}: worst setup slack {slacks['max']:.2f} ps, "
          f"worst hold slack {slacks['min']:.2f} ps")

    # Count the router's markers by type and layer
    markers = {}
    for drc_report in drc_reports:
        current = None
        for line in open(drc_report):
            match = re.match(r"violation type: (.+)", line.strip())
            if match:
                current = match.group(1)
                continue
            match = re.search(r"on Layer (\S+)", line)
            if match and current:
                name = f"{current} on {match.group(1)} ({os.path.basename(drc_report)})"
                markers[name] = markers.get(name, 0) + 1
                current = None
    total = sum(markers.values())
    print(f"check_route: {total} router markers in {', '.join(os.path.basename(path) for path in drc_reports)}")
    for name, count in sorted(markers.items(), key=lambda item: -item[1])[:10]:
        print(f"check_route:   {count:8d}  {name}")

    # Judge each against the pending list
    if total and not listed(keys, args.design, "routing"):
        failures.append(f"{total} router markers, not listed in {args.pending}")
    for kind, check in (("max", "setup"), ("min", "hold")):
        if slacks[kind] < 0 and not listed(keys, args.design, "slack"):
            failures.append(f"negative {check} slack {slacks[kind]:.2f} ps, not listed in {args.pending}")

    for failure in failures:
        print(f"check_route: {failure}")
    print("check_route: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
