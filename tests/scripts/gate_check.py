#!/usr/bin/env python3
# ============================================================================
# gate_check.py: front-end clock gate check on the bench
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

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PROJECT = Path(__file__).resolve().parents[2]
SIMULATE = Path(os.environ.get("SIMULATE", PROJECT / "tools" / "simulate.sh"))
GATES_DIR = PROJECT / "tests" / "gates"
CHECKER = GATES_DIR / "gate_watch.sv"
BIND_RTL = GATES_DIR / "gate_bind_rtl.sv"
BIND_NETLIST = GATES_DIR / "gate_bind_netlist.sv"
KIT_CELLS = PROJECT / "models" / "kit_cells.sv"


# Spoiled copies of the front end, each with the rule whose FAIL line it must give
FAULTS = {
    "test-pin": {
        "text": "the test pin of u_update.u_host_hash.u_second_gate inverted",
        "rules": ["test-pin", "host-second"],
    },
    "host-loading": {
        "text": "host_loading in fte_front_update held at 1",
        "rules": ["host-second"],
    },
}

RESULT_OK, RESULT_FAIL, RESULT_ERROR = 0, 1, 2


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- spoiled sources
def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise CheckError(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def spoil(kind, files, work):
    paths = {Path(path).name: Path(path) for path in files}
    for name in ("fte_front_update.sv", "fte_hash.sv"):
        if name not in paths:
            raise CheckError(f"the design lists no {name}")
    update = paths["fte_front_update.sv"].read_text()
    if kind == "test-pin":
        # A copy of the hash under its own name, so that only the host
        # hash's second gate gets the inverted test pin
        hash_text = paths["fte_hash.sv"].read_text()
        hash_text = replace_once(hash_text, "module fte_hash", "module fte_hash_spoiled", "fte_hash.sv")
        second = hash_text.index("u_second_gate")
        tail = replace_once(hash_text[second:], ".scan_en (scan_en)", ".scan_en (~scan_en)", "fte_hash.sv")
        hash_text = hash_text[:second] + tail
        update = replace_once(update, "fte_hash u_host_hash", "fte_hash_spoiled u_host_hash", "fte_front_update.sv")
        update = update + "\n" + hash_text
    else:
        update = replace_once(update, "host_loading <= 1'b0;", "host_loading <= 1'b1;", "fte_front_update.sv")
        update = replace_once(update, "host_loading <= host_start;", "host_loading <= 1'b1;", "fte_front_update.sv")
    copy = work / "fte_front_update.sv"
    copy.write_text(update)
    return [copy if Path(path) == paths["fte_front_update.sv"] else path for path in files]


# ---------------------------------------------------------------- file list
def netlist_cells(work, path):
    text = path.read_text(errors="replace")
    used = set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\s", text))
    bound = set(re.findall(r"^bind\s+(ICG\w+)", BIND_NETLIST.read_text(), re.M))
    missing = sorted(used - bound)
    if missing:
        raise CheckError(f"the netlist uses clock gate cells that no bind names: {' '.join(missing)}")
    files = []
    for name in netlist.CELL_MODEL_FILES:
        source = netlist.CELL_MODELS / name
        if not source.is_file():
            raise CheckError(f"cell models not found: {source}")
        files.append(source)
        cell_text = source.read_text(errors="replace")
        for vt in netlist.VT_SUFFIXES[1:]:
            copy = work / "cells" / f"{source.stem}_{vt}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(cell_text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            files.append(copy)
    return files


def file_list(design_path, work, netlist_path, mutate):
    design = json.loads(design_path.read_text())
    files = [PROJECT / name for name in design["files"]]
    bench = [PROJECT / name for name in design["bench"]["files"]]
    root = PROJECT / design["bench"]["data"][0]
    if not root.is_dir():
        raise CheckError(f"the bench's cases are not found: {root}")
    tests = [argument.removeprefix("+test=") for argument in design["bench"]["plusargs"]]
    models = [PROJECT / macro["model"] for macro in design.get("macros", []) if "model" in macro]
    for path in files + bench + models + [KIT_CELLS, CHECKER]:
        if not path.is_file():
            raise CheckError(f"file not found: {path}")
    if mutate:
        files = spoil(mutate, files, work)
    if netlist_path is None:
        cells = [KIT_CELLS]
        bind = BIND_RTL
    else:
        if not netlist_path.is_file():
            raise CheckError(f"netlist not found: {netlist_path}")
        # The routed front end stands in for its RTL, and the kit's models
        # stand in for the RTL's own copies of the two cells that it uses
        files = [path for path in files if Path(path).name != "fte_front.sv"] + [netlist_path]
        cells = netlist_cells(work, netlist_path)
        bind = BIND_NETLIST
    path = work / "files.f"
    path.write_text("\n".join(map(str, [*cells, *models, *files, *bench, CHECKER, bind])) + "\n")
    return path, root, tests


# ---------------------------------------------------------------- one simulation
def run(command, cwd, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, process_group=0)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_log(log_path):
    result = {"fails": [], "rules": {}, "edges": {}, "summary": None, "bench": None, "bursts": "", "idle": ""}
    if not log_path.is_file():
        return result
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("GATE FAIL "):
            result["fails"].append(line)
        elif match := re.match(r"^GATE RULE (\S+) judged (\d+) failed (\d+)$", line):
            result["rules"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := re.match(r"^GATE EDGES (\S+) (\d+)$", line):
            result["edges"][match.group(1)] = int(match.group(2))
        elif line.startswith("GATE BURSTS "):
            result["bursts"] = line[len("GATE BURSTS "):]
        elif line.startswith("GATE IDLE "):
            result["idle"] = line[len("GATE IDLE "):]
        elif line.startswith("GATE-CHECK "):
            result["summary"] = line
        elif line.startswith(("BENCH PASS", "BENCH FAIL")):
            result["bench"] = line
    return result


def main():
    parser = argparse.ArgumentParser(description="Front-end clock gate check on the bench.")
    parser.add_argument("--design", type=Path, default=PROJECT / "designs" / "fte.json")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="routed front end in place of its RTL")
    parser.add_argument("--mutate", choices=sorted(FAULTS), help="run on a spoiled copy of the front end")
    parser.add_argument("--tests", nargs="+", help="bench cases, by default every case that the bench runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per simulation")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    mode = "rtl" if args.netlist is None else "netlist"
    try:
        if not args.design.is_file():
            raise CheckError(f"design description not found: {args.design}")
        files, root, tests = file_list(args.design, work, args.netlist and args.netlist.resolve(), args.mutate)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"gate check: {error}")
        return RESULT_ERROR
    if args.mutate:
        print(f"spoiled copy: {FAULTS[args.mutate]['text']}")
    tests = args.tests or tests
    print(f"{mode}, cases from {root}: {' '.join(tests)}")

    errors = []
    totals = {}
    edges = {}
    failures = []
    for test in tests:
        log_path = work / f"{test}.log"
        test_started = time.time()
        status = run([str(SIMULATE), mode, "fte_tb", str(files), str(args.seed), f"+test={test}"],
                     PROJECT, log_path, args.timeout)
        elapsed = time.time() - test_started
        result = read_log(log_path)
        cycles = re.search(r"(\d+) cycles", result["summary"] or "")
        print(f"{test}: {result['summary'] or 'no summary line'}, {elapsed:.0f} s; "
              f"bursts {result['bursts'] or '-'}; idle {result['idle'] or '-'}")
        for line in result["fails"]:
            print(f"  {line}")
        if status is None:
            errors.append(f"{test}: simulation ran past {args.timeout} s, see {log_path}")
        elif result["summary"] is None:
            errors.append(f"{test}: no summary line from the checker (exit {status}), see {log_path}")
        elif status != 0 or result["bench"] != "BENCH PASS":
            errors.append(f"{test}: the bench did not pass (exit {status}, {result['bench']}), see {log_path}")
        if cycles is None:
            continue
        for rule, (judged, failed) in result["rules"].items():
            previous = totals.get(rule, (0, 0))
            totals[rule] = (previous[0] + judged, previous[1] + failed)
            if failed:
                failures.append(rule)
        for gate, count in result["edges"].items():
            edges[gate] = edges.get(gate, 0) + count

    print("rule                judged     failed")
    for rule, (judged, failed) in totals.items():
        print(f"{rule:<18}  {judged:>9}  {failed:>9}")
    for error in errors:
        print(f"gate check: {error}")
    if errors or not totals:
        print(f"gate check: ERROR, {time.time() - started:.0f} s")
        return RESULT_ERROR

    # A rule that judged nothing, or a gate that never passed, leaves part
    # of the table unchecked
    for rule, (judged, failed) in totals.items():
        if judged == 0:
            print(f"GATE FAIL {rule}: judged nothing in any case")
            failures.append(rule)
    for gate, count in edges.items():
        if count == 0 and not args.mutate:
            print(f"GATE FAIL coverage: {gate} passed no edge in any case")
            failures.append("coverage")
    if args.mutate:
        expected = FAULTS[args.mutate]["rules"]
        if not any(rule in failures for rule in expected):
            print(f"gate check: the spoiled copy failed none of {', '.join(expected)}")
            print(f"gate check: ERROR, {time.time() - started:.0f} s")
            return RESULT_ERROR
    if failures:
        print(f"gate check: FAIL ({', '.join(sorted(set(failures)))}), {time.time() - started:.0f} s")
        return RESULT_FAIL
    print(f"gate check: PASS, {len(edges)} gates, {time.time() - started:.0f} s")
    return RESULT_OK


if __name__ == "__main__":
    sys.exit(main())
