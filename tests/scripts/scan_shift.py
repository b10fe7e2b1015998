#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: shift simulation of every scan chain of a netlist
# ============================================================================
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import netlist
from netlist import NetlistError

PROJECT = Path(__file__).resolve().parents[2]
SIMULATE = Path(os.environ.get("SIMULATE", PROJECT / "tools" / "simulate.sh"))

# Shift runs at 200 MHz, so 5 ns a cycle. Each further clock lags the one
# before by 0.6 ns, so that a flop of one clock on a chain of another moves
# the data by one cycle too many or too few.
PERIOD_NS    = 5.0
CLOCK_LAG_NS = 0.6

# Every chain's output is compared over more cycles than its length
MARGIN_CYCLES = 128

RESULT_OK, RESULT_FAIL, RESULT_ERROR = 0, 1, 2


# ---------------------------------------------------------------- spoiled copies
def instance_span(text, name):
    """Start and end of an instance's statement in a netlist's text."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {escaped}(")
    if start < 0:
        raise NetlistError(f"instance {name} not found in the netlist")
    return start, text.index(";", start)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if match is None:
        raise NetlistError(f"{name} has no pin {pin}")
    return match.group(1)


def spoil(design, path, kind, work):
    """Writes a copy of the level's netlist with one chain broken, and
    returns its path and a line on what was done."""
    instances = design.top.module.instances
    local = [[flop for flop in design.trace(index, 10**6).flops if flop in instances] for index in range(2)]
    if not local[0] or not local[1]:
        raise NetlistError("chains 0 and 1 hold no flops of the level itself")
    target = local[0][len(local[0]) // 2]
    text = Path(path).read_text()
    if kind == "scan-in":
        text = reconnect(text, target, "SI", "1'b0")
        detail = f"scan input of {target} (chain 0) tied to 0"
    elif kind == "scan-enable":
        text = reconnect(text, target, "SE", "1'b0")
        detail = f"scan enable of {target} (chain 0) tied to 0"
    elif kind == "cross":
        other = local[1][len(local[1]) // 3]
        first, second = pin_net(text, target, "SI"), pin_net(text, other, "SI")
        text = reconnect(reconnect(text, target, "SI", second), other, "SI", first)
        detail = f"scan inputs of {target} (chain 0) and {other} (chain 1) exchanged"
    else:
        raise NetlistError(f"unknown fault {kind}")
    spoiled = work / f"spoiled_{kind}.v"
    spoiled.write_text(text)
    return spoiled, detail


# ---------------------------------------------------------------- cell models
def cell_model_files(work):
    """The kit's models, with a renamed copy for each threshold voltage
    beyond the one the kit models."""
    files = []
    for name in netlist.CELL_MODEL_FILES:
        source = netlist.CELL_MODELS / name
        files.append(source)
        text = source.read_text(errors="replace")
        for vt in netlist.VT_SUFFIXES[1:]:
            copy = work / "cells" / f"{source.stem}_{vt}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            files.append(copy)
    return files


# ---------------------------------------------------------------- testbench
def patterns(width, cycles, seed):
    """Bits into each chain: a one walking through a byte, a zero walking
    the same way, then random bits. Each chain starts at its own place."""
    walking = [int(bit == position) for position in range(8) for bit in range(8)]
    walking += [1 - bit for bit in walking]
    generator = random.Random(seed)
    rows = []
    for chain in range(width):
        offset = 8 * (chain % 8)
        bits = walking[offset:] + walking[:offset]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        rows.append(bits[:cycles])
    return rows


def write_bench(design, clocks, chain_clock, cycles, work):
    module = design.top.module
    width = len(module.ports["scan_in"].bits())
    lines = [
        "// Written by tests/scripts/scan_shift.py for one run, not kept",
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "",
    ]
    for port in module.ports.values():
        bounds = f" [{port.range[0]}:{port.range[1]}]" if port.range else ""
        lines.append(f"  logic{bounds} {port.name};")
    for clock in clocks:
        lines.append(f"  logic [{width - 1}:0] {clock}_scan_in;")
    lines += [
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer out_file;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.ports),
        "  );",
        "",
    ]

    # Held inputs
    for port in module.ports.values():
        if port.direction != "input" or port.name in clocks or port.name == "scan_in":
            continue
        if port.name in ("scan_en", "scan_mode") or port.name.endswith("rst_n"):
            lines.append(f"  assign {port.name} = 1'b1;")
        else:
            lines.append(f"  assign {port.name} = '0;")
    terms = []
    for clock in clocks:
        mask = sum(1 << chain for chain, name in chain_clock.items() if name == clock)
        terms.append(f"({clock}_scan_in & {width}'h{mask:x})")
    lines += [f"  assign scan_in = {' | '.join(terms)};", ""]

    # One shift task a clock: drive, sample before the edge, clock
    for index, clock in enumerate(clocks):
        lines += [
            f"  task automatic shift_{clock};",
            f"    {clock} = 1'b0;",
            f"    {clock}_scan_in = '0;",
            f"    #{index * CLOCK_LAG_NS:.3f};",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      {clock}_scan_in = pattern[cycle];",
            f"      #{PERIOD_NS / 4:.3f};",
            f'      $fdisplay(out_file, "{clock} %0d %b", cycle, scan_out);',
            f"      #{PERIOD_NS / 4:.3f} {clock} = 1'b1;",
            f"      #{PERIOD_NS / 2:.3f} {clock} = 1'b0;",
            "    end",
            "  endtask",
            "",
        ]
    lines += [
        "  initial begin",
        f'    $readmemb("{work / "pattern.txt"}", pattern);',
        f'    out_file = $fopen("{work / "shift.txt"}", "w");',
        "    fork",
        *[f"      shift_{clock};" for clock in clocks],
        "    join",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = work / "scan_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_simulation(file_list, seed, timeout, log_path):
    command = [str(SIMULATE), "netlist", "scan_tb", str(file_list), str(seed)]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, process_group=0)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# ---------------------------------------------------------------- checks
def read_shift(path, width, cycles):
    seen = {}
    for line in Path(path).read_text().splitlines():
        clock, cycle, bits = line.split()
        if len(bits) != width:
            raise NetlistError(f"unparsed line in {path}: {line}")
        seen.setdefault(clock, [None] * cycles)[int(cycle)] = bits[::-1].lower()
    return seen


def judge(chain, inputs, outputs):
    """Problems of one chain's output against the bits shifted into it. The
    flops start unknown, so the output is known from the cycle in which the
    first bit arrives, which gives the length and the inversion seen."""
    length, parity = len(chain.flops), chain.parity
    if any(bit is None for bit in outputs):
        return ["output not recorded in every cycle"], None
    unknown = [cycle for cycle in range(len(outputs)) if outputs[cycle] not in "01"]
    learned = (unknown[-1] + 1) if unknown else 0
    learned_text = None
    if learned < len(outputs):
        learned_parity = int(outputs[learned]) ^ inputs[0]
        if all(int(outputs[cycle]) == inputs[cycle - learned] ^ learned_parity for cycle in range(learned, len(outputs))):
            learned_text = f"{learned} flops, {'inverting' if learned_parity else 'not inverting'}"
    if chain.fault:
        return [f"the pattern comes out after {learned_text}" if learned_text else "the pattern comes out at no length"], None
    problems = []
    late = [cycle for cycle in unknown if cycle >= length]
    if late:
        problems.append(f"{outputs[late[0]].upper()} at the output in cycle {late[0]}, after {length} cycles to flush")
    wrong = [cycle for cycle in range(length, len(outputs))
             if outputs[cycle] in "01" and int(outputs[cycle]) != inputs[cycle - length] ^ parity]
    if wrong:
        problems.append(f"{len(wrong)} bits differ from the pattern, first in cycle {wrong[0]}")
    if problems and learned_text is None:
        problems.append("the pattern comes out at no length")
    elif problems:
        problems.append(f"the pattern comes out after {learned_text}")
    return problems, learned_text


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, help="module of the netlist's top")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[], type=Path,
                        help="netlist of a hardened partition that the level instantiates")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--mutate", choices=["scan-in", "scan-enable", "cross"],
                        help="spoil one chain of a copy of the netlist first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        netlists = [args.netlist, *args.partition]
        design = netlist.load_design(args.level, netlists)
        if args.mutate:
            spoiled, detail = spoil(design, args.netlist, args.mutate, args.work)
            print(f"spoiled copy: {detail}")
            netlists[0] = spoiled
            design = netlist.load_design(args.level, netlists)
    except (NetlistError, OSError) as error:
        print(f"scan shift: {error}")
        return RESULT_ERROR

    # ---------------------------------------------------------------- chains in the netlist
    module = design.top.module
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        print(f"scan shift: {args.level} has no scan_in or scan_out port")
        return RESULT_ERROR
    width = len(module.ports["scan_in"].bits())
    # Spare flops join a chain only when a change uses one
    flops = design.scan_flops()
    spares = {flop for flop in flops if re.search(r"(^|\.)spare_", flop)}
    chains = [design.trace(index, len(flops)) for index in range(width)]
    faults = []
    placed = {}
    for chain in chains:
        for flop in chain.flops:
            placed[flop] = placed.get(flop, 0) + 1
    off = [flop for flop in flops if flop not in placed and flop not in spares]
    print(f"spare flops: {len(spares)}, {len(spares & placed.keys())} of them on a chain")
    twice = [flop for flop, count in placed.items() if count > 1]
    if off or twice:
        faults.append(f"{len(off)} scan flops on no chain, {len(twice)} on two (first: {(off + twice)[0]})")

    clock_ports = [name for name, port in module.ports.items() if port.direction == "input" and name.endswith("clk")]
    if not clock_ports:
        print(f"scan shift: {args.level} has no clock port")
        return RESULT_ERROR
    chain_clock = {}
    for chain in chains:
        known = [clock for clock in chain.clocks if clock in clock_ports]
        chain_clock[chain.index] = known[0] if len(known) == 1 and len(chain.clocks) == 1 else clock_ports[0]

    longest = max(len(chain.flops) for chain in chains)
    cycles = 2 * longest + MARGIN_CYCLES
    rows = patterns(width, cycles, args.seed)
    with open(args.work / "pattern.txt", "w") as pattern_file:
        for cycle in range(cycles):
            pattern_file.write("".join(str(rows[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # ---------------------------------------------------------------- simulation
    bench = write_bench(design, clock_ports, chain_clock, cycles, args.work)
    file_list = args.work / "files.f"
    sources = [f"-v {path}" for path in cell_model_files(args.work)]
    sources += [str(path) for path in netlist.MACRO_MODELS]
    sources += [str(Path(path).resolve()) for path in netlists]
    sources.append(str(bench))
    file_list.write_text("\n".join(sources) + "\n")
    shift_file = args.work / "shift.txt"
    shift_file.unlink(missing_ok=True)
    log_path = args.work / "simulation.log"
    status = run_simulation(file_list, args.seed, args.timeout, log_path)
    simulated = time.time() - started
    if status is None:
        print(f"scan shift: simulation ran past {args.timeout} s, see {log_path}")
        return RESULT_ERROR
    if status != 0 or not shift_file.is_file():
        print(f"scan shift: simulation failed (exit {status}), see {log_path}")
        print("".join(open(log_path).readlines()[-10:]))
        return RESULT_ERROR
    try:
        seen = read_shift(shift_file, width, cycles)
    except (NetlistError, ValueError) as error:
        print(f"scan shift: {error}")
        return RESULT_ERROR

    # ---------------------------------------------------------------- results
    print(f"{'chain':>5}  {'clock':<9} {'flops':>5}  {'gates':>5}  {'parity':>6}  result")
    for chain in chains:
        problems = []
        if chain.fault:
            problems.append(f"netlist: chain {chain.fault}")
        if len(chain.clocks) != 1 or None in chain.clocks:
            problems.append(f"netlist: clocks {sorted(map(str, chain.clocks))}")
        clock = chain_clock[chain.index]
        outputs = [None if bits is None else bits[chain.index] for bits in seen.get(clock, [None] * cycles)]
        sim_problems, learned = judge(chain, rows[chain.index], outputs)
        problems += [f"simulation: {problem}" for problem in sim_problems]
        result = "shifts" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain.index:>5}  {clock:<9} {len(chain.flops):>5}  {len(chain.clock_gates):>5}  "
              f"{'inverts' if chain.parity else 'keeps':>6}  {result}")
        if problems:
            faults.append(f"chain {chain.index}")
    print(f"{len(flops)} scan flops in {width} chains, {cycles} shift cycles, {simulated:.0f} s")
    for fault in faults:
        print(f"FAIL {fault}")
    print("scan shift: " + ("FAIL" if faults else "PASS") + f" ({args.level})")
    return RESULT_FAIL if faults else RESULT_OK


if __name__ == "__main__":
    sys.exit(main())
