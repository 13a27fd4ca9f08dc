#!/usr/bin/env python3
# Equivalence job inputs

import argparse
import pathlib
import re
import shutil
import string
import sys

TEMPLATES = pathlib.Path(__file__).parent


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def module_header(text, top):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"prepare: no module {top} in the netlist")
    close = text.find(");", match.end())
    if close < 0:
        sys.exit(f"prepare: the port list of {top} has no end")
    return match.end(), close


def remove_ports(text, top, ports):
    # Drop the ports from the header of the top module
    start, close = module_header(text, top)
    names = [name.strip() for name in text[start:close].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prepare: the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:start] + ",\n    ".join(kept) + text[close:]

    # Turn their declarations into wires, so that the logic behind them stays
    end = text.index("endmodule", start)
    body = text[start:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"prepare: found {count} output declarations of {port}")
    return text[:start] + body + text[end:]


def share_copy_enables(text):
    # Put each copied clock gate's enable and test enable on its original's nets
    cells = re.compile(r"(\bICG\w+\s+)(\\?\S+)(\s*\()(.*?)(\);)", re.S)
    pins = {}
    for match in cells.finditer(text):
        pins[match.group(2)] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
    copies = 0

    def rewire(match):
        nonlocal copies
        name = match.group(2)
        original = re.match(r"(.*)_copy_\d+$", name)
        if not original:
            return match.group(0)
        if original.group(1) not in pins:
            sys.exit(f"prepare: no original gate for the copy {name}")
        body = match.group(4)
        for pin in ("ENA", "SE"):
            net = f".{pin}({pins[original.group(1)][pin]})"
            body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: net, body)
            if count != 1:
                sys.exit(f"prepare: the copy {name} has {count} {pin} pins")
        copies += 1
        return match.group(1) + name + match.group(3) + body + match.group(5)

    text = cells.sub(rewire, text)
    return text, copies


def main():
    parser = argparse.ArgumentParser(description="Write the inputs and the job of an equivalence check")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--golden")
    parser.add_argument("--job", default="job.yaml")
    parser.add_argument("--share-enables", choices=("netlist", "golden"),
                        help="which netlist gets each gate copy's enables on its original's nets")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    options = parser.parse_args()

    # Start the input folder afresh
    folder = pathlib.Path(options.folder).resolve()
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "difference.vcd"):
        (folder / name).unlink(missing_ok=True)

    # Copy the netlists without the removed ports
    pairs = [(options.netlist, "netlist.v")]
    if options.golden:
        pairs.append((options.golden, "golden.v"))
    for source, name in pairs:
        netlist = pathlib.Path(source).resolve()
        print(f"prepare: {name} from {netlist}")
        text = netlist.read_text()
        if options.remove_port:
            text = remove_ports(text, options.top, options.remove_port)
            print(f"prepare: removed output {' '.join(options.remove_port)}")
        if name == f"{options.share_enables}.v":
            text, copies = share_copy_enables(text)
            print(f"prepare: {copies} gate copies take their original's enables in {name}")
        (inputs / name).write_text(text)

    # Copy the stages of synthesis
    if options.stages:
        stages = pathlib.Path(options.stages).resolve()
        if not (stages / "hints.lec").is_file():
            sys.exit(f"prepare: no stages of synthesis in {stages}")
        shutil.copytree(stages, inputs / "stages")
        print(f"prepare: stages from {stages}")

    # Write the job
    constants = {}
    for item in options.constant:
        name, _, value = item.partition("=")
        constants[name] = value
    template = TEMPLATES / options.job
    if not template.is_file():
        sys.exit(f"prepare: no job template {template}")
    job = string.Template(template.read_text()).substitute(
        top=options.top,
        libraries=quoted(pathlib.Path(library).resolve() for library in options.libraries),
        clocks=quoted(options.clocks),
        constants="{" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        threads=options.threads,
        budget=options.budget,
    )
    (folder / "job.yaml").write_text(job)
    print(f"prepare: job {folder / 'job.yaml'} from {options.job}, clocks {' '.join(options.clocks)}, "
          f"budget {options.budget} s")


if __name__ == "__main__":
    main()
