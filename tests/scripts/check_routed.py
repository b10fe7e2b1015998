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

ZERO_ITEMS = {
    "unrouted": r"^unrouted nets\s+(\d+)$",
    "supply": r"^unconnected supply pins (\d+)$",
    "drc": r"^router DRC violations (\d+)$",
}

# Endpoints that the functional constraints leave untimed on purpose: scan
# inputs of flops and partitions, reached only from the scan_in ports, which
# those constraints declare false, and the partitions' raw reset inputs,
# whose hold the constraints declare false after the reset's bound
UNTIMED_ON_PURPOSE = re.compile(r"(/SI$)|(^u_\w+/scan_in\[\d+\]$)|(^u_\w+/core_rst_n$)")

# Messages of the timer when a constraint names nothing
UNMATCHED = re.compile(r"(STA-\d+\].*(not found|matched nothing|no objects))|(Warning: .* not found)", re.I)


def judge(report_text, log_text, report):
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
    purposed = [name for name in listed if name not in unread_ports and UNTIMED_ON_PURPOSE.search(name)]
    real = [name for name in listed if name not in unread_ports and name not in purposed]
    detail = f"{len(real)}" + (f", first {real[0]}" if real else "")
    if unread_count:
        detail += f"; {unread_count} unread input ports left out"
    if purposed:
        detail += f"; {len(purposed)} scan and partition reset inputs left out"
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
        judge(Path(arguments.report).read_text(), Path(arguments.log).read_text(), report)
    except (CheckError, OSError) as error:
        report.item("run", False, str(error))
    sys.exit(report.close(f"routed {arguments.level}", prefix, pending_keys(prefix, arguments.pending)))


if __name__ == "__main__":
    main()
