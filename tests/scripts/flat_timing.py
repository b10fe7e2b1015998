#!/usr/bin/env python3
# ============================================================================
# flat_timing.py: setup and hold across the whole hierarchy
# ============================================================================
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report, CheckError, pending_keys  # noqa: E402

PROJECT = Path(__file__).resolve().parents[2]
TIMING_SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
QUIET_PORTS = "core_clk mgmt_clk core_rst_n mgmt_rst_n scan_en scan_mode"
HEAVY_WIRES = 6.0


# ---------------------------------------------------------------- timing runs
def run_folder(out, mode, corner):
    return Path(out) / f"{mode}_{corner}"


def spoil_parasitics(source, target, factor):
    """A copy of a SPEF file with every capacitance multiplied by factor."""
    in_caps = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                in_caps = words[0] == "*CAP"
                if words[0] == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
            elif in_caps and len(words) in (3, 4):
                line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:g}"]) + "\n"
            writer.write(line)


def time_corner(arguments, mode, corner):
    folder = run_folder(arguments.out, mode, corner)
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    parasitics = [(path, file) for name, path, file in arguments.parasitics if name == corner]
    if "heavy-wires" in arguments.mutate:
        path, file = parasitics[0]
        spoiled = folder / "heavy_wires.spef"
        spoil_parasitics(file, spoiled, HEAVY_WIRES)
        parasitics[0] = (path, str(spoiled))
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(arguments.liberty_of[corner]),
                       FLAT_NETLISTS=" ".join(arguments.netlist),
                       FLAT_TOP=arguments.top,
                       FLAT_PARASITICS=" ".join(f"{path} {file}" for path, file in parasitics),
                       FLAT_SDC=arguments.sdc_of[mode],
                       FLAT_CLOCKS=arguments.clocks,
                       FLAT_QUIET_PORTS=arguments.quiet_ports,
                       FLAT_NAMES_TCL=arguments.names_tcl or "",
                       FLAT_OUT=str(folder))
    command = [arguments.tool, "-no_splash", "-exit", "-threads", str(arguments.threads), str(TIMING_SCRIPT)]
    log = folder / "timing.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, check=False, cwd=PROJECT)
    except subprocess.TimeoutExpired:
        return f"{mode}/{corner}: no result within {arguments.timeout} s, see {log}"
    except OSError as error:
        return f"{mode}/{corner}: {command[0]} did not start: {error}"
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.search(r"\[ERROR|^Error", line)]
    if result.returncode or errors:
        return f"{mode}/{corner}: the timing run failed ({result.returncode}): {(errors or ['see ' + str(log)])[0][:200]}"
    return None


# ---------------------------------------------------------------- results
def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise CheckError(f"no {path}")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}: unread line {line!r}")
        values[words[0]] = words[1]
    if values.get("done") != "1":
        raise CheckError(f"{path} ends before the timing run did")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated"):
        try:
            values[name] = float(values[name])
        except (KeyError, ValueError):
            raise CheckError(f"{path}: no number for {name}") from None
    return values


def read_paths(path):
    """(slack in ps, startpoint, endpoint, group) of each path in a JSON report, worst first."""
    if not path.is_file():
        raise CheckError(f"no {path}")
    text = path.read_text()
    if not text.strip() or "No paths found" in text:
        return []
    try:
        checks = json.loads(text)["checks"]
        paths = [(float(check["slack"]) * 1e12, check["startpoint"], check["endpoint"], check.get("path_group", ""))
                 for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: unread report ({error})") from None
    return sorted(paths)


def show_path(path):
    slack, start, end, group = path
    return f"{slack:8.1f} ps  {start} -> {end} ({group})"


def judge(arguments, report, mode, corner):
    folder = run_folder(arguments.out, mode, corner)
    summary = read_summary(folder)
    key = f"{mode}/{corner}"
    if summary["clocks"] != arguments.clocks:
        raise CheckError(f"{folder} was timed with {summary['clocks']} clocks, not {arguments.clocks}")

    # Command units must be ps: the worst path of the report, in seconds to
    # four digits, agrees
    for side, name in (("max", "setup"), ("min", "hold")):
        worst = read_paths(folder / f"worst_{side}.json")
        if worst and abs(worst[0][0] - summary[f"{name}_wns"]) > 0.5 + 1e-3 * abs(worst[0][0]):
            raise CheckError(f"{key}: worst {name} slack {summary[f'{name}_wns']} against {worst[0][0]:.1f} ps "
                             "in the path report, so the units are not ps")

    missing = int(summary["unannotated"])
    report.item(f"parasitics/{key}", missing == 0, "every loaded net has parasitics" if not missing
                else f"{missing} loaded nets have no parasitics, such as "
                f"{(folder / 'unannotated.txt').read_text().split()[:3]}")
    for name, side in (("setup", "max"), ("hold", "min")):
        wns, tns = summary[f"{name}_wns"], summary[f"{name}_tns"]
        report.item(f"{name}/{key}", wns >= 0, f"WNS {wns:8.1f} ps  TNS {tns:10.1f} ps")

    # Worst paths, setup at the slow corner and hold at the fast one
    side = "max" if corner == "slow" else "min"
    worst = read_paths(folder / f"worst_{side}.json")
    report.info(f"{key} worst {'setup' if side == 'max' else 'hold'}: " + (show_path(worst[0]) if worst else "no timed path"))
    for path, _ in arguments.copies_of[corner]:
        paths = read_paths(folder / f"crossing_{path}_{side}.json")
        label = "setup" if side == "max" else "hold"
        report.info(f"{key} {label} across {path}: " + (show_path(paths[0]) if paths else "no timed path"))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions' netlists")
    parser.add_argument("--top", default="fte")
    parser.add_argument("--netlist", action="append", default=[], help="a level's netlist (repeat)")
    parser.add_argument("--parasitics", nargs=3, action="append", default=[], metavar=("CORNER", "PATH", "SPEF"),
                        help="a level's SPEF at a corner, read under the instance PATH ('-' for the top)")
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar="CORNER FILE",
                        help="a corner's name, then its Liberty files")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"))
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--allow-ideal", action="store_true",
                        help="let ideal clocks pass, for placed data, which has no tree")
    parser.add_argument("--tool", required=True, help="the timer, which takes OpenROAD's command line")
    parser.add_argument("--names-tcl", help="Tcl sourced first, for command names of the timer")
    parser.add_argument("--quiet-ports", default=QUIET_PORTS, help="clock, reset and mode ports left out of the boundaries")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2, help="timing runs at once")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    step = parser.add_mutually_exclusive_group()
    step.add_argument("--time-only", action="store_true")
    step.add_argument("--judge-only", action="store_true")
    parser.add_argument("--mutate", action="append", default=[], choices=("no-parasitics", "heavy-wires"),
                        help="spoil the inputs this way (the run must then fail)")
    arguments = parser.parse_args()

    report = Report()
    runs = []
    try:
        # Results of an earlier run must not be judged in place of this one's
        if not arguments.judge_only:
            for old in Path(arguments.out).glob("*_*/summary.txt"):
                old.unlink()
        arguments.liberty_of = {entry[0]: entry[1:] for entry in arguments.liberty}
        if not all(arguments.liberty_of.values()):
            raise CheckError(f"no Liberty file for the corners {[name for name, files in arguments.liberty_of.items() if not files]}")
        if "no-parasitics" in arguments.mutate:
            dropped = [path for _, path, _ in arguments.parasitics if path != "-"][-1:]
            arguments.parasitics = [entry for entry in arguments.parasitics if entry[1] not in dropped]
        arguments.sdc_of = dict(arguments.sdc)
        arguments.copies_of = {corner: [(path, file) for name, path, file in arguments.parasitics
                                        if name == corner and path != "-"] for corner in arguments.liberty_of}
        runs = [(mode, corner) for mode in arguments.sdc_of for corner in arguments.liberty_of]
        if not runs or not arguments.netlist:
            raise CheckError("no mode, corner or netlist given")
        inputs = list(arguments.netlist) + list(arguments.sdc_of.values()) + \
            [file for files in arguments.liberty_of.values() for file in files] + \
            [file for _, _, file in arguments.parasitics]
        absent = [path for path in inputs if not Path(path).is_file()]
        if absent:
            raise CheckError(f"missing inputs: {absent[:4]} ({len(absent)})")
        for corner in arguments.liberty_of:
            tops = [path for name, path, _ in arguments.parasitics if name == corner and path == "-"]
            if len(tops) != 1 or not arguments.copies_of[corner]:
                raise CheckError(f"{corner} needs one top SPEF and the partitions' SPEF files")

        if not arguments.judge_only:
            with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
                failures = [fault for fault in pool.map(lambda pair: time_corner(arguments, *pair), runs) if fault]
            if failures:
                raise CheckError("; ".join(failures))
        if arguments.time_only:
            print(f"{len(runs)} timing runs written to {arguments.out}")
            return 0

        if arguments.clocks == "ideal":
            report.item("clocks", arguments.allow_ideal, "ideal clocks, so latency and skew are not counted"
                        + (" (placed data)" if arguments.allow_ideal else ""))
        for mode, corner in runs:
            judge(arguments, report, mode, corner)
    except (CheckError, OSError) as error:
        report.item("run", False, f"the check could not run: {error}")

    listed = set() if arguments.mutate else pending_keys("flat_timing_")
    return report.close("flat timing", "flat_timing_", listed)


if __name__ == "__main__":
    sys.exit(main())
