#!/usr/bin/env python3
# ============================================================================
# timing_triage.py: logic short of the metal-only reserve, per level
# ============================================================================
import argparse
import datetime
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
REVISION_NAMES = {"base": "base revision", "final": "owner revocation revision"}
LEVEL_NAMES = {"fte_slice": "slice partition", "fte_front": "front-end partition", "fte": "top level"}
REGISTER_PINS = {"Q", "QN", "CLK", "GCLK"}


class TriageError(Exception):
    pass


# ---------------------------------------------------------------- names
def bus(name):
    """A name with every run of bit indices made one wildcard."""
    return re.sub(r"(\[\d+\])+", "[*]", name)


def register(instance):
    """A register's name without the suffix that synthesis gives it."""
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)


def endpoint_logic(endpoint, cell):
    """(logic, kind) of one endpoint, from its name and its cell."""
    if cell == "port":
        return bus(endpoint), "output port"
    instance, pin = endpoint.rsplit("/", 1)
    if "_ASAP7_" in cell:
        if cell.startswith("ICG"):
            kind = "clock gate"
        elif pin == "SI":
            kind = "scan input"
        else:
            kind = "register"
        return bus(register(instance)), kind
    if cell.startswith("fake"):
        return f"{bus(instance)}/{bus(pin)}", "memory input"
    return f"{bus(instance)}/{bus(pin)}", "partition port"


def startpoint_logic(startpoint):
    """The startpoint as the table shows it."""
    if "/" not in startpoint:
        return f"``{bus(startpoint)}`` (input port)"
    instance, pin = startpoint.rsplit("/", 1)
    if pin in REGISTER_PINS:
        return f"``{bus(register(instance))}``"
    return f"``{bus(instance)}/{bus(pin)}``"


# ---------------------------------------------------------------- results of one level
def read_result(revision, level, path):
    """The header and the endpoint paths that the timer wrote for one level."""
    where = f"{revision} {level}"
    if not path.is_file():
        raise TriageError(f"{where}: no result {path}, so its timing run failed or did not run")
    header = {"liberty": []}
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "path" and len(words) == 5:
                paths.append((float(words[1]), words[2], words[3], words[4]))
            elif key in ("netlist", "parasitics", "constraints") and len(words) == 3:
                header[key] = (words[1], int(words[2]))
            elif key == "liberty" and len(words) == 3:
                header[key].append((words[1], int(words[2])))
            elif key in ("level", "done") and len(words) == 2:
                header[key] = words[1]
            elif key in ("reserve_ps", "setup_wns", "setup_tns") and len(words) == 2:
                header[key] = float(words[1])
            elif key in ("unannotated", "paths") and len(words) == 2:
                header[key] = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise TriageError(f"{path}:{number}: unread line {line!r}") from None
    if header.get("done") != "1":
        raise TriageError(f"{where}: {path} ends before its timing run did")
    missing = [key for key in ("level", "netlist", "parasitics", "constraints", "reserve_ps", "unannotated",
                               "setup_wns", "setup_tns", "paths") if key not in header]
    if missing:
        raise TriageError(f"{where}: {path} has no {', '.join(missing)}")
    if header["level"] != level:
        raise TriageError(f"{where}: {path} holds level {header['level']}")
    if not header["liberty"]:
        raise TriageError(f"{where}: {path} names no Liberty file")
    return header, paths


def check_result(revision, level, header, paths, reserve):
    where = f"{revision} {level}"
    for key in ("netlist", "parasitics", "constraints"):
        file, written = header[key]
        if not Path(file).is_file():
            raise TriageError(f"{where}: input {file} is missing")
        if int(os.stat(file).st_mtime) != written:
            raise TriageError(f"{where}: {file} was rewritten after its timing run")
    for file, written in header["liberty"]:
        if not Path(file).is_file():
            raise TriageError(f"{where}: input {file} is missing")
    if header["reserve_ps"] != reserve:
        raise TriageError(f"{where}: timed against {header['reserve_ps']} ps, not {reserve} ps")
    if header["unannotated"]:
        raise TriageError(f"{where}: {header['unannotated']} loaded nets have no parasitics, "
                          "so the netlist and the SPEF are not of one layout")
    wns = header["setup_wns"]
    if not math.isfinite(wns) or abs(wns) > 1e6:
        raise TriageError(f"{where}: no setup figure ({wns}), so no path was timed")
    if len(paths) != header["paths"]:
        raise TriageError(f"{where}: {len(paths)} path lines against {header['paths']} paths")

    # The worst path is the level's worst slack, or the units are not ps
    if paths and abs(min(path[0] for path in paths) - wns) > 0.01:
        raise TriageError(f"{where}: worst path {min(path[0] for path in paths)} against WNS {wns}")
    if not paths and wns < reserve:
        raise TriageError(f"{where}: WNS {wns} ps but no endpoint under {reserve} ps")


# ---------------------------------------------------------------- groups
def worst_by_endpoint(paths, reserve):
    """Each endpoint under the reserve with its worst path: (logic, kind, slack, startpoint)."""
    worst = {}
    for slack, endpoint, cell, startpoint in paths:
        if slack < reserve and (endpoint not in worst or slack < worst[endpoint][0]):
            worst[endpoint] = (slack, cell, startpoint)
    return [(*endpoint_logic(endpoint, cell), slack, startpoint) for endpoint, (slack, cell, startpoint) in worst.items()]


def module_of(logic):
    return logic.rsplit(".", 1)[0] if "." in logic else None


def crowded_modules(entries, fold):
    """Modules that hold more register buses under the reserve than the fold allows."""
    buses_of = {}
    for logic, kind, _, _ in entries:
        if kind == "register" and module_of(logic):
            buses_of.setdefault(module_of(logic), set()).add(logic)
    return {module for module, buses in buses_of.items() if len(buses) > fold}


def group_entries(entries, crowded):
    """Groups of endpoints, worst first: (logic, kind, endpoints, worst slack, worst startpoint)."""
    groups = {}
    for logic, kind, slack, startpoint in entries:
        if kind == "register" and module_of(logic) in crowded:
            logic, kind = f"{module_of(logic)}.*", "registers"
        group = groups.setdefault((logic, kind), [0, math.inf, ""])
        group[0] += 1
        if slack < group[1]:
            group[1], group[2] = slack, startpoint_logic(startpoint)
    rows = [(logic, kind, count, slack, start) for (logic, kind), (count, slack, start) in groups.items()]
    return sorted(rows, key=lambda row: (row[3], row[0]))


# ---------------------------------------------------------------- document
def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def shown(file):
    try:
        return str(Path(file).relative_to(PROJECT))
    except ValueError:
        return str(file)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def commit():
    try:
        head = subprocess.run(["git", "-C", str(PROJECT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(PROJECT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + (" and local changes" if changed else "")


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def document(levels, arguments):
    reserve = arguments.reserve
    builds = {}
    for revision, _, header, _, _ in levels:
        builds.setdefault(revision, set()).add(shown(Path(header["netlist"][0]).parents[2]))
    sources = [f"{', '.join(f'``{build}/``' for build in sorted(folders))} ({REVISION_NAMES.get(revision, revision)})"
               for revision, folders in builds.items()]
    now = utc(datetime.datetime.now(datetime.timezone.utc).timestamp())
    lines = title("Timing triage for metal-only changes", "=", over=True)
    lines += paragraph(f"Generated by ``{arguments.command}`` on {now} UTC from the routed layouts in "
                       f"{' and '.join(sources)}, with the scripts of {commit()}. The command rewrites "
                       "this file, which is not edited by hand.")

    lines += title("1 Reserve", "=")
    lines += paragraph(f"A metal-only change can add one spare gate and its wire to a path, about {reserve:g} ps "
                       "at SS. A path with less setup slack than that cannot take the gate in metal alone, and a "
                       "change there needs base layers.")
    lines += paragraph("Each level is timed at SS from its routed netlist and its extracted parasitics, with the "
                       "functional constraints and the clocks propagated. A top level is timed with its "
                       "partitions' slow views. Every endpoint whose worst setup path has less than "
                       f"{reserve:g} ps of slack is counted. Endpoints are grouped by register bus, by module "
                       f"where a module holds more than {arguments.fold} such buses, by memory or partition pin, "
                       "and by output port. A scan input is the scan data pin of a register in a chain.")

    lines += title("2 Summary", "=")
    lines += paragraph("The following table gives, for each level, the date of its layout, the endpoints under "
                       "the reserve, their groups and the worst setup slack at SS.")
    rows = []
    for revision, level, header, groups, count in levels:
        rows.append((revision, level, utc(header["netlist"][1]), count, len(groups), f"{header['setup_wns']:+.1f}"))
    lines += table(("Revision", "Level", "Layout (UTC)", f"Endpoints under {reserve:g} ps", "Groups",
                    "Worst slack (ps)"), rows)
    lines.append("")

    for number, (revision, level, header, groups, count) in enumerate(levels, 3):
        heading = f"{number} {LEVEL_NAMES.get(level, level).capitalize()}, {REVISION_NAMES.get(revision, revision)}"
        lines += title(heading, "=")
        inputs = [shown(header[key][0]) for key in ("netlist", "parasitics", "constraints")]
        views = [(shown(file), written) for file, written in header["liberty"] if "/views/" in file]
        text = f"The inputs are ``{inputs[0]}``, ``{inputs[1]}`` and ``{inputs[2]}``"
        if views:
            text += f", with the views {' and '.join(f'``{file}``' for file, _ in views)}"
        text += "."
        if any(written > header["netlist"][1] for _, written in views):
            text += (" Note that the views are newer than this layout, so the level is timed with partitions "
                     "that it was not built on.")
        lines += paragraph(text)
        if not groups:
            lines += paragraph(f"No endpoint has less than {reserve:g} ps of setup slack. The worst slack is "
                               f"{header['setup_wns']:+.1f} ps.")
            continue
        lines += paragraph(f"The following table lists the logic with less than {reserve:g} ps of setup slack, "
                           "worst first.")
        lines += table(("Logic", "Kind", "Endpoints", "Worst slack (ps)", "Worst path from"),
                       [(f"``{logic}``", kind, endpoints, f"{slack:+.1f}", start)
                        for logic, kind, endpoints, slack, start in groups])
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Group the endpoints short of the metal-only reserve")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("REVISION", "LEVEL", "RESULT"),
                        help="one level's timing result (repeat)")
    parser.add_argument("--reserve", type=float, default=30.0, help="setup reserve in ps")
    parser.add_argument("--fold", type=int, default=8, help="buses of one module before it is one group")
    parser.add_argument("--command", default="make timing-triage", help="the command named in the document")
    parser.add_argument("--out", required=True, help="the reStructuredText document to write")
    arguments = parser.parse_args()

    results = []
    failures = []
    if not arguments.run:
        failures.append("no level given")
    for revision, level, result in arguments.run:
        try:
            header, paths = read_result(revision, level, Path(result))
            check_result(revision, level, header, paths, arguments.reserve)
        except (TriageError, OSError) as error:
            failures.append(str(error))
            continue
        results.append((revision, level, header, worst_by_endpoint(paths, arguments.reserve)))

    # A level's modules fold alike in both revisions, so that their tables
    # compare row by row
    crowded = {}
    for _, level, _, entries in results:
        crowded.setdefault(level, set()).update(crowded_modules(entries, arguments.fold))
    levels = []
    for revision, level, header, entries in results:
        groups = group_entries(entries, crowded[level])
        levels.append((revision, level, header, groups, len(entries)))
        print(f"{revision:<6} {level:<10} {len(entries):6d} endpoints under {arguments.reserve:g} ps "
              f"in {len(groups):4d} groups, worst {header['setup_wns']:+7.1f} ps")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"timing triage: {len(failures)} of {len(arguments.run)} levels gave no figure, {arguments.out} left as it was")
        return 1
    Path(arguments.out).write_text(document(levels, arguments))
    print(f"timing triage: {len(levels)} levels written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
