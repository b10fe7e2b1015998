#!/usr/bin/env python3
# ============================================================================
# ir_drop.py: static drop of each partition added to the top's
# ============================================================================
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report, CheckError, pending_keys  # noqa: E402

# Requirements: static IR drop within 3% per rail, the levels' drops added
LIMIT_PCT = 3.0
COPIES = ("u_front=fte_front", "u_slice0=fte_slice", "u_slice1=fte_slice", "u_slice2=fte_slice", "u_slice3=fte_slice")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
DROP_TEXT = re.compile(rf"^{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)")


def read_drops(reports, level):
    """{net: (percent, millivolts, instance)} from the ir check of a level's last sign-off run."""
    path = Path(reports) / level / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    try:
        check = json.loads(path.read_text())["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} has no ir check") from None
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check ended {check.get('status')!r}: "
                         f"{[item.get('text') for item in check.get('items', [])][:1]}")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise CheckError(f"{path}: unread item {item.get('name')}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = (float(found[1]), float(found[3]), found[4])
    if not drops:
        raise CheckError(f"{path}: the ir check names no net")
    return drops


def read_voltages(reports, level, net):
    """{instance: [voltage]} from the solver's file of one net."""
    path = Path(reports) / level / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    voltages = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if not rows.fieldnames or not {"Instance", "Voltage"} <= {name.strip() for name in rows.fieldnames}:
            raise CheckError(f"{path}: no Instance and Voltage columns in {rows.fieldnames}")
        for row in rows:
            row = {key.strip(): value for key, value in row.items()}
            try:
                voltages.setdefault(row["Instance"].strip().replace("\\", ""), []).append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unread row {row}") from None
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Total static drop per rail, each partition over the top's grid")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs, one per level")
    parser.add_argument("--top", default="fte")
    parser.add_argument("--copy", action="append", metavar="INSTANCE=LEVEL", help="a partition's copy at the top (repeat)")
    parser.add_argument("--pending", help="open items; default signoff/pending")
    parser.add_argument("--mutate", action="append", default=[], choices=("partition-drop",),
                        help="spoil the reports this way (the run must then fail)")
    arguments = parser.parse_args()

    report = Report()
    try:
        copies = dict(entry.split("=", 1) for entry in arguments.copy or COPIES)
        top = read_drops(arguments.reports, arguments.top)
        levels = {level: read_drops(arguments.reports, level) for level in sorted(set(copies.values()))}

        if "partition-drop" in arguments.mutate:
            level = sorted(levels)[0]
            levels[level] = {net: (percent + LIMIT_PCT, volts, where) for net, (percent, volts, where) in levels[level].items()}
            print(f"      spoiled on purpose: partition-drop ({level})")

        for net, (percent, millivolts, where) in sorted(top.items()):
            if percent <= 0:
                raise CheckError(f"{arguments.top} {net}: a drop of {percent}% gives no supply voltage")
            supply = millivolts / 1e3 / (percent / 100)
            voltages = read_voltages(arguments.reports, arguments.top, net)
            values = sorted(value for values in voltages.values() for value in values)
            power = values[len(values) // 2] > supply / 2
            report.info(f"{arguments.top} {net}: worst {percent:.3g}% ({millivolts:.3g} mV at {where}), "
                        f"{'power' if power else 'ground'} at {supply:.3g} V")
            for instance, level in sorted(copies.items()):
                if instance not in voltages:
                    raise CheckError(f"the voltage file of {net} has no row for {instance}")
                if net not in levels[level]:
                    raise CheckError(f"{level} reports no drop on {net}")
                at_copy = max(abs((supply if power else 0.0) - value) for value in voltages[instance])
                own = levels[level][net][0]
                total = 100 * at_copy / supply + own
                report.item(f"{instance}/{net}", total <= LIMIT_PCT,
                            f"{total:5.2f}% = top {100 * at_copy / supply:.2f}% at {instance} + {level} {own:.2f}%, "
                            f"limit {LIMIT_PCT:g}%")
    except (CheckError, OSError, ValueError) as error:
        report.item("run", False, f"the check could not run: {error}")

    listed = set() if arguments.mutate else pending_keys("ir_drop_", arguments.pending)
    return report.close("IR drop", "ir_drop_", listed)


if __name__ == "__main__":
    sys.exit(main())
