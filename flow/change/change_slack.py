#!/usr/bin/env python3
# ============================================================================
# change_slack.py: endpoint slack of a change against its start
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# An endpoint off the changed paths may move by this much at most
TOLERANCE_PS = 1.0

# A net whose extracted capacitance moves by more than this is a neighbour
# of the new wires (pF)
COUPLING_PF = 1e-5


# ---------------------------------------------------------------- neighbours
def net_capacitance(path):
    text = Path(path).read_text()
    names = {}
    table = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if table:
        for line in table.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
    return {names.get(key, key): float(value) for key, value in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M)}


def coupled(args):
    before, after = net_capacitance(args.start), net_capacitance(args.change)
    changed = set(Path(args.nets).read_text().split())
    neighbours = sorted(name for name in before.keys() & after.keys()
                        if name not in changed and abs(after[name] - before[name]) > COUPLING_PF)
    Path(args.out).write_text("".join(f"{name}\n" for name in neighbours))
    for name in neighbours:
        print(f"change slack: neighbour {name} {1000 * before[name]:.3f} -> {1000 * after[name]:.3f} fF")
    return 0


# ---------------------------------------------------------------- comparison
def read(path):
    endpoints = {}
    for line in Path(path).read_text().splitlines():
        name, setup, hold, mark = line.split()
        endpoints[name] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold), int(mark))
    return endpoints


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def largest_move(before, after, names):
    moves = [(0.0, 0.0, "setup", "none")]
    for name in names:
        for index, kind in ((0, "setup"), (1, "hold")):
            old, new = before[name][index], after[name][index]
            if old is not None and new is not None:
                moves.append((abs(new - old), new - old, kind, name))
    return max(moves)


def compare(args):
    failed = False
    print(f"{'mode/corner':<12} {'endpoints':>9} {'changed':>7} {'coupled':>7}  {'setup before':>12} {'after':>6}  "
          f"{'hold before':>11} {'after':>6}  largest move elsewhere")
    details = []
    for pair in args.pairs:
        label, start_file, change_file = pair.split(":")
        before, after = read(start_file), read(change_file)
        common = before.keys() & after.keys()
        changed = {name for name in common if after[name][2] == 1} | (before.keys() ^ after.keys())
        near = {name for name in common if after[name][2] == 2} - changed
        rest = common - changed - near
        move = largest_move(before, after, rest)
        if move[0] > TOLERANCE_PS:
            failed = True
        print(f"{label:<12} {len(after):>9} {len(changed):>7} {len(near):>7}  "
              f"{text(worst(v[0] for v in before.values())):>12} {text(worst(v[0] for v in after.values())):>6}  "
              f"{text(worst(v[1] for v in before.values())):>11} {text(worst(v[1] for v in after.values())):>6}  "
              f"{move[1]:+.2f} ps {move[2]} at {move[3]}")
        near_move = largest_move(before, after, near)
        details.append(f"{label}: paths past coupled neighbours, largest move {near_move[1]:+.2f} ps {near_move[2]} at {near_move[3]}")
        for name in sorted(changed & after.keys()):
            old, new = before.get(name, (None, None, 0)), after[name]
            details.append(f"{label}: changed path to {name}, setup {text(old[0])} -> {text(new[0])} ps, "
                           f"hold {text(old[1])} -> {text(new[1])} ps")
    print()
    print("\n".join(details))
    verdict = "FAIL" if failed else "PASS"
    print(f"change slack: {verdict} (endpoints off the changed and coupled paths within {TOLERANCE_PS:g} ps of the start)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint slack of a change with its start's.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("coupled", help="nets whose parasitics the new wires changed")
    step.add_argument("--start", required=True, help="the start's SPEF")
    step.add_argument("--change", required=True, help="the change's SPEF")
    step.add_argument("--nets", required=True, help="the changed nets, one a line")
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare", help="endpoint slack, one file pair a mode and corner")
    step.add_argument("pairs", nargs="+", help="LABEL:START_FILE:CHANGE_FILE")
    args = parser.parse_args()
    return coupled(args) if args.step == "coupled" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
