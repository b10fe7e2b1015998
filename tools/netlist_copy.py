#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py: netlist copy for the equivalence check
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
AND2 = re.compile(r"^AND2(x\d+)_(ASAP7_75t_\w+)$")


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def drop_output(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        fail(f"no module {top}")
    names = header.group(1)
    kept = re.sub(rf"(,\s*{port}\b(?!\[))|(\b{port}\b\s*,\s*)", "", names, count=1)
    if kept == names:
        fail(f"no port {port} in the header of {top}")
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays as a wire, so that the cells which drove it keep their net
    body_start = header.start(1) + len(kept)
    body_end = text.find("endmodule", body_start)
    declaration = re.compile(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;")
    body, count = declaration.subn(rf"wire\1{port};", text[body_start:body_end], count=1)
    if not count:
        fail(f"no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


# An AND2 that drives a flop's D pin becomes an OR2, which the check must see
def spoil(text):
    instances = list(INSTANCE.finditer(text))
    data_nets = set()
    for instance in instances:
        if instance.group(1).startswith(("DFF", "SDF")):
            for pin, net in PIN.findall(instance.group(3)):
                if pin == "D":
                    data_nets.add(net)

    for instance in instances:
        cell = AND2.match(instance.group(1))
        if not cell:
            continue
        pins = dict(PIN.findall(instance.group(3)))
        if pins.get("Y") in data_nets:
            spoilt = f"OR2{cell.group(1)}_{cell.group(2)}"
            print(f"netlist_copy: {instance.group(2)} {instance.group(1)} -> {spoilt}, driving {pins['Y']}")
            return text[:instance.start(1)] + spoilt + text[instance.end(1):]
    fail("no AND2 cell drives a flop's D pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", nargs="*", default=[], metavar="PORT")
    parser.add_argument("--spoil", action="store_true", help="turn one AND2 into an OR2")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    for port in args.drop_output:
        text = drop_output(text, args.top, port)
    if args.spoil:
        text = spoil(text)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
