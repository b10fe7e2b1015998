#!/usr/bin/env python3
# ============================================================================
# check_routed.py: the flow's routed report against the CI bars
# ============================================================================
"""Fails on an unrouted net, an unconnected supply pin, an illegal placement,
an unconstrained endpoint, a constraint that matches nothing, or a router
DRC fault or negative slack that signoff/pending does not list under
route_<level>_<item>."""
import argparse
import re
import sys
from pathlib import Path

from check_report import CheckError, Report, pending_keys

PROJECT = Path(__file__).resolve().parents[2]

ZERO_ITEMS = {
    "unrouted": r"^unrouted nets\s+(\d+)$",
    "supply": r"^unconnected supply pins (\d+)$",
    "drc": r"^router DRC violations (\d+)$",
}

# Endpoints that a level leaves untimed on purpose, each group with the
# constraint that makes it so. A group's names are given, or read from the
# report's list of register pins that the scan inputs reach; the constraint
# must stand in the level's functional SDC, or, for a partition's reset
# input, in the partition's.
PARTITIONS = ["u_front"] + [f"u_slice{n}" for n in range(4)]
UNTIMED_ON_PURPOSE = {
    "fte": [
        ("partition scan inputs",
         [f"{part}/scan_in[{chain}]" for part in PARTITIONS for chain in range(8)],
         ["fte"], "set_false_path -from [get_ports {scan_in[*]}]"),
        ("register scan inputs", "scan input pins",
         ["fte"], "set_false_path -from [get_ports {scan_in[*]}]"),
        ("partition reset inputs",
         [f"{part}/core_rst_n" for part in PARTITIONS],
         ["fte_slice", "fte_front"], "set_max_delay -ignore_clock_latency 671 -from [get_ports core_rst_n]"),
    ],
}

# Messages of the timer when a constraint names nothing
UNMATCHED = re.compile(r"(STA-\d+\].*(not found|matched nothing|no objects))|(Warning: .* not found)", re.I)


def expected_untimed(level, lines):
    """Names of the endpoints left untimed on purpose, each with its group."""
    expected = {}
    for group, names, sdc_levels, constraint in UNTIMED_ON_PURPOSE.get(level, []):
        for sdc_level in sdc_levels:
            sdc = PROJECT / "constraints" / f"{sdc_level}.func.sdc"
            if constraint not in sdc.read_text():
                raise CheckError(f"{sdc.name} no longer holds the line that leaves the {group} untimed: {constraint}")
        if isinstance(names, str):
            heading = names
            found = [line for line in lines if line.startswith(heading)]
            if len(found) != 1:
                raise CheckError(f"the report has {len(found)} lines of {heading}")
            count, _, listed = found[0][len(heading):].partition(":")
            names = listed.split()
            if int(count) != len(names):
                raise CheckError(f"the report counts {count} {heading} but lists {len(names)}")
            if any(not name.endswith("/SI") for name in names):
                raise CheckError(f"a scan input reaches a pin other than a scan flop's SI: {names}")
        for name in names:
            expected[name.replace("\\", "")] = group
    return expected


def judge(level, report_text, log_text, report):
    lines = [line.strip() for line in report_text.splitlines()]
    for name, pattern in ZERO_ITEMS.items():
        found = [re.match(pattern, line) for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            raise CheckError(f"the report has {len(found)} lines for {name}")
        count = int(found[0].group(1))
        report.item(name, count == 0, f"{count}")

    # Unconstrained endpoints, less the input ports that reach nothing
    unread = [line for line in lines if line.startswith("unread input ports")]
    if len(unread) != 1 or "end of unconstrained endpoints" not in lines:
        raise CheckError("the report has no list of unconstrained endpoints")
    unread_ports = set(unread[0].split(":", 1)[1].split())
    start = lines.index("unconstrained endpoints listed below")
    end = lines.index("end of unconstrained endpoints")
    listed = []
    for line in lines[start + 1:end]:
        if not line or line.startswith("[") or line.startswith("Warning: There are"):
            continue
        listed.append(line)
    counted = [line for line in lines[start + 1:end] if re.match(r"^Warning: There are \d+ unconstrained endpoints", line)]
    total = int(re.search(r"\d+", counted[0]).group()) if counted else 0
    if total != len(listed):
        raise CheckError(f"the timer counts {total} unconstrained endpoints but lists {len(listed)}")
    unread_count = sum(1 for name in listed if name in unread_ports)
    expected = expected_untimed(level, lines)
    purposed = [name for name in listed if name not in unread_ports and name.replace("\\", "") in expected]
    real = [name for name in listed if name not in unread_ports and name not in purposed]
    detail = f"{len(real)}" + (f", first {real[0]}" if real else "")
    if unread_count:
        detail += f"; {unread_count} unread input ports left out"
    groups = {}
    for name in purposed:
        group = expected[name.replace("\\", "")]
        groups[group] = groups.get(group, 0) + 1
    for group, count in groups.items():
        detail += f"; {count} {group} left out"
    report.item("unconstrained", not real, detail)

    placement = [line for line in lines if line.startswith("placement check")]
    if len(placement) != 1:
        raise CheckError("the report has no placement check line")
    report.item("placement", placement[0] == "placement check passed", placement[0])

    corners = {}
    for line in lines:
        match = re.match(r"^(\w+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$", line)
        if match:
            corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if set(corners) != {"slow", "fast"}:
        raise CheckError(f"the report gives slack for {sorted(corners)}, not slow and fast")
    for corner, (setup, _, hold, _) in sorted(corners.items()):
        report.item(f"setup/{corner}", setup >= 0, f"WNS {setup:+.1f} ps")
        report.item(f"hold/{corner}", hold >= 0, f"WNS {hold:+.1f} ps")

    unmatched = [line for line in log_text.splitlines() if UNMATCHED.search(line)]
    report.item("constraints", not unmatched, unmatched[0] if unmatched else "every name matches")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="routed.txt of the level")
    parser.add_argument("--log", required=True, help="log of the run that wrote it")
    parser.add_argument("--pending", help="open items, default signoff/pending")
    arguments = parser.parse_args()

    report = Report()
    prefix = f"route_{arguments.level}_"
    try:
        judge(arguments.level, Path(arguments.report).read_text(), Path(arguments.log).read_text(), report)
    except (CheckError, OSError) as error:
        report.item("run", False, str(error))
    sys.exit(report.close(f"routed {arguments.level}", prefix, pending_keys(prefix, arguments.pending)))


if __name__ == "__main__":
    main()
