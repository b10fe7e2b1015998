#!/usr/bin/env python3
# ============================================================================
# change_splice.py: splice routed nets into a patched DEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path


def net_statements(text):
    """Start, end and text of every statement of the NETS section, by net."""
    section = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS\s*$", text, re.M | re.S)
    if section is None:
        raise ValueError("no NETS section")
    statements = {}
    body_text, offset = section.group(1), section.start(1)
    starts = [match.start() for match in re.finditer(r"^\s*- ", body_text, re.M)]
    starts.append(len(body_text))
    for start, end in zip(starts, starts[1:]):
        body = body_text[start:end]
        name = body.split(None, 2)[1]
        statements[name] = (offset + start, offset + end, body)
    return statements


def connections(statement):
    """The pins of a net statement, ahead of its first option."""
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of the changed nets into the patched DEF.")
    parser.add_argument("--patched", required=True, type=Path, help="DEF with the change's netlist and no wires on its nets")
    parser.add_argument("--routed", required=True, type=Path, help="DEF of the scratch session that routed those nets")
    parser.add_argument("--nets", required=True, type=Path, help="the changed nets, one a line")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    patched = args.patched.read_text()
    routed = args.routed.read_text()
    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    try:
        old, new = net_statements(patched), net_statements(routed)
    except ValueError as error:
        print(f"change splice: {error}")
        return 1

    # Each changed net must have the same pins in both files
    swaps = []
    for name in names:
        if name not in old:
            print(f"change splice: {name} is not among the patched DEF's nets")
            return 1
        if name not in new:
            print(f"change splice: {name} is not among the routed nets")
            return 1
        if connections(old[name][2]) != connections(new[name][2]):
            print(f"change splice: {name} has other pins in the routed DEF")
            return 1
        swaps.append((old[name][0], old[name][1], new[name][2]))

    pieces = []
    last = 0
    for start, end, body in sorted(swaps):
        pieces += [patched[last:start], body]
        last = end
    pieces.append(patched[last:])
    args.out.write_text("".join(pieces))
    routed_count = sum(" ROUTED " in new[name][2] or "+ ROUTED" in new[name][2] for name in names)
    print(f"change splice: {len(names)} nets spliced, {routed_count} with wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
