#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: eqcheck job file of one level
# ============================================================================

import argparse
import os
import re
import sys


def clock_ports(sdc_file):
    pattern = re.compile(r"create_clock\b.*\[get_ports\s+\{?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\}?\s*\]")
    clocks = []
    with open(sdc_file) as sdc:
        for line in sdc:
            match = pattern.search(line.split("#", 1)[0])
            if match and match.group(1) not in clocks:
                clocks.append(match.group(1))
    return clocks


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="constraints that create the clocks")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock seconds")
    args = parser.parse_args()

    clocks = clock_ports(args.sdc)
    if not clocks:
        sys.exit(f"eqcheck_job: no clock port in {args.sdc}")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # eqcheck refuses a path through a symbolic link
    libraries = [os.path.realpath(lib) for lib in args.lib]
    hints = os.path.realpath(args.hints)

    boxes = f"{args.reference}.boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]

    # The control rule is off with several clocks, so glitches and clock
    # crossings are not looked at here. The sign-off's crossing check covers them.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")

    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
