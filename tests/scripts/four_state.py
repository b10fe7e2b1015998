#!/usr/bin/env python3
# ============================================================================
# four_state.py: four-state simulation of the RTL through each reset
# ============================================================================
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SIMULATE = Path(os.environ.get("SIMULATE", PROJECT / "tools" / "simulate.sh"))
BENCH = PROJECT / "tests" / "bench" / "four_state_tb.sv"
KIT_CELLS = PROJECT / "models" / "kit_cells.sv"

# Outputs probed, each level by its instance in the top
SCOPES = [
    ("fte", "dut"),
    ("fte_front", "dut.u_front"),
    ("fte_slice", "dut.u_slice0"),
    ("fte_slice", "dut.u_slice1"),
    ("fte_slice", "dut.u_slice2"),
    ("fte_slice", "dut.u_slice3"),
]

# A data output may be unknown while its qualifier is 0. The qualifier is
# the output of the same name with _valid, else _ack.
DATA_SUFFIX = re.compile(r"^(\w+?)_(data|rdata|slice|seq)$")

# Faults that the check must report, each with the output that must then
# be unknown. A line taken out of a copy of the RTL removes one register's
# reset. A reset far below its minimum length is no fault of this kind any
# more: since the result queues moved into the front end, every register
# that feeds a port is cleared by its own level's synchronized reset, and a
# reset of 0.2 ns left no output unknown.
FAULTS = {
    "result-valid": {"file": "rtl/fte_res_port.sv", "line": r"^\s*out_valid\s*<=\s*1'b0;\s*\n",
                     "signal": "dut.res0_valid", "text": "a copy of rtl/fte_res_port.sv without the reset of out_valid"},
}

RESULT_OK, RESULT_FAIL, RESULT_ERROR = 0, 1, 2


class BenchError(Exception):
    pass


def output_ports(path, module):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    match = re.search(rf"^module\s+{module}\b.*?\((.*?)\);", text, re.S | re.M)
    if match is None:
        raise BenchError(f"module {module} not found in {path}")
    ports = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|\w+_t)?\s*(?:\[[^\]]*\]\s*)*(\w+)", match.group(1))
    if not ports:
        raise BenchError(f"no ports read from {module} in {path}")
    return [name for direction, name in ports if direction == "output"]


def write_checks(files, work):
    sources = {}
    for path in files:
        for module in re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M):
            sources[module] = path
    lines = [
        "// Written by tests/scripts/four_state.py from the RTL's port lists for one run, not kept",
        "function automatic void check_outputs();",
    ]
    counts = {"control": 0, "data": 0}
    for module, scope in SCOPES:
        if module not in sources:
            raise BenchError(f"no RTL file holds module {module}")
        outputs = output_ports(sources[module], module)
        for name in outputs:
            signal = f"{scope}.{name}"
            match = DATA_SUFFIX.match(name)
            if match is None:
                lines.append(f'  if ($isunknown({signal})) unknown("{signal}");')
                counts["control"] += 1
                continue
            qualifiers = [f"{match.group(1)}_{word}" for word in ("valid", "ack")]
            qualifier = next((word for word in qualifiers if word in outputs), None)
            if qualifier is None:
                raise BenchError(f"data output {module}.{name} has no {' or '.join(qualifiers)} output")
            lines.append(f"  if ((|{scope}.{qualifier}) === 1'b1 && $isunknown({signal}))")
            lines.append(f'    unknown("{signal}", " while {qualifier} is 1");')
            counts["data"] += 1
    lines.append("endfunction")
    (work / "four_state_checks.svh").write_text("\n".join(lines) + "\n")
    return counts


def spoil(fault, files, work):
    if "file" not in fault:
        return files
    # The file of that name in the design's list, which is a patched copy in
    # the owner revocation revision
    name = Path(fault["file"]).name
    matches = [Path(path) for path in files if Path(path).name == name]
    if len(matches) != 1:
        raise BenchError(f"{fault['file']}: the design lists {len(matches)} files of that name")
    original = matches[0]
    text, count = re.subn(fault["line"], "", original.read_text(), count=1, flags=re.M)
    if count != 1:
        raise BenchError(f"{fault['file']}: the line to take out was not found")
    copy = work / original.name
    copy.write_text(text)
    return [copy if Path(path) == original else path for path in files]


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, process_group=0)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top's RTL through each reset.")
    parser.add_argument("--design", type=Path, default=PROJECT / "designs" / "fte.json")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--mutate", choices=sorted(FAULTS), help="run on a spoiled copy of the RTL")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after each reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if not args.design.is_file():
            raise BenchError(f"design description not found: {args.design}")
        design = json.loads(args.design.read_text())
        files = [PROJECT / name for name in design["files"]]
        models = [PROJECT / macro["model"] for macro in design.get("macros", []) if "model" in macro]
        for path in files + models + [KIT_CELLS, BENCH]:
            if not path.is_file():
                raise BenchError(f"file not found: {path}")
        counts = write_checks(files, work)
        fault = FAULTS.get(args.mutate, {})
        expected = fault.get("signal")
        files = spoil(fault, files, work)
        if fault:
            print(f"fault: {fault['text']}")
    except (BenchError, KeyError, ValueError, OSError) as error:
        print(f"four-state: {error}")
        return RESULT_ERROR

    file_list = work / "files.f"
    file_list.write_text("\n".join([
        f"+incdir+{work}",
        f"+define+CHECK_CYCLES={args.cycles}",
        *([f"+define+{fault['define']}"] if "define" in fault else []),
        *map(str, [KIT_CELLS, *models, *files, BENCH]),
    ]) + "\n")
    log_path = work / "simulation.log"
    status = run([str(SIMULATE), "rtl", "four_state_tb", str(file_list), str(args.seed)], log_path, args.timeout)
    elapsed = time.time() - started
    log = log_path.read_text(errors="replace")
    reports = [line for line in log.splitlines() if line.startswith(("X-STATE", "NOTE", "FOUR-STATE"))]
    print(f"{counts['control']} control outputs and {counts['data']} data outputs checked, {elapsed:.0f} s")
    print("\n".join(reports))
    if status is None:
        print(f"four-state: simulation ran past {args.timeout} s, see {log_path}")
        return RESULT_ERROR
    if status != 0 or not any(line.startswith("FOUR-STATE") for line in reports):
        print(f"four-state: simulation failed (exit {status}), see {log_path}")
        print("\n".join(log.splitlines()[-10:]))
        return RESULT_ERROR
    if any(line.startswith("FOUR-STATE FAIL") for line in reports):
        if expected and not any(line.startswith(f"X-STATE {expected} ") for line in reports):
            print(f"four-state: FAIL, but {expected} was not among the outputs reported")
            return RESULT_ERROR
        print("four-state: FAIL")
        return RESULT_FAIL
    print("four-state: PASS")
    return RESULT_OK


if __name__ == "__main__":
    sys.exit(main())
