#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: share of SLVT cells in a level's netlist
# ============================================================================
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from check_report import Report, CheckError, pending_keys  # noqa: E402

# Requirements: SLVT at most 35% of instances
SLVT_LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"
PHYSICAL = {"CORE SPACER", "CORE WELLTAP"}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")


def read_netlist(path):
    """{module: [(master, instance)]} of a structural netlist."""
    modules, module = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] == "module":
            module = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)[1]
            modules[module] = []
        elif words[0] == "endmodule":
            module = None
        elif module is not None and words[0] not in KEYWORDS and (found := INSTANCE.match(line)):
            modules[module].append((found[1], found[2]))
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def leaf_masters(modules, top, stop):
    """Masters of every leaf instance below top, modules of the file expanded and those in stop kept whole."""
    if top not in modules:
        raise CheckError(f"the netlist has no module {top}")
    counts, waiting = collections.Counter(), [(top, 1)]
    while waiting:
        module, times = waiting.pop()
        for master, _ in modules[module]:
            if master in modules and master not in stop:
                waiting.append((master, times))
            else:
                counts[master] += times
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's final netlist")
    parser.add_argument("--level", required=True, choices=("fte", "fte_front", "fte_slice"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mutate", action="append", default=[], choices=("slvt",),
                        help="spoil the netlist this way (the run must then fail)")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = check_floorplan.settings_of(arguments.level, ["MACRO_NAMES", "PARTITION_NAMES"])
        lef = check_floorplan.read_lefs(arguments.level, settings)
        partitions = set(settings["PARTITION_NAMES"].split())
        masters = leaf_masters(read_netlist(arguments.netlist), arguments.level, partitions)

        if "slvt" in arguments.mutate:
            logic = sorted(master for master in masters if master in lef.macros and lef.macros[master]["kind"] == "CORE")
            for master in logic[: (len(logic) + 1) // 2]:
                count = masters.pop(master)
                masters[re.sub(r"_[A-Z]+$", SLVT_SUFFIX, master)] += count
            print("      spoiled on purpose: slvt")

        unknown = sorted(master for master in masters if master not in lef.macros and master not in partitions)
        if unknown:
            raise CheckError(f"no LEF for {unknown[:4]} ({len(unknown)} masters)")
        kinds = collections.Counter()
        for master, count in masters.items():
            if master in partitions:
                kinds["partition"] += count
            elif lef.macros[master]["kind"].startswith("BLOCK"):
                kinds["macro"] += count
            elif lef.macros[master]["kind"] in PHYSICAL:
                kinds["physical"] += count
            else:
                kinds["cell"] += count
                if master.endswith(SLVT_SUFFIX):
                    kinds["slvt"] += count
        if not kinds["cell"]:
            raise CheckError(f"{arguments.netlist} has no standard cell")

        # Taps, fill and decap cells carry no logic and are left out of both counts
        share = 100.0 * kinds["slvt"] / kinds["cell"]
        report.item(f"{arguments.level}", share <= SLVT_LIMIT_PCT,
                    f"{share:.1f}% SLVT ({kinds['slvt']} of {kinds['cell']} logic cells), limit {SLVT_LIMIT_PCT:g}%")
        report.info(f"left out: {kinds['physical']} tap, fill and decap cells, {kinds['macro']} macros, "
                    f"{kinds['partition']} partitions")
    except (CheckError, OSError, KeyError, ValueError, TypeError) as error:
        report.item("run", False, f"the check could not run: {type(error).__name__}: {error}")

    listed = set() if arguments.mutate else pending_keys("slvt_share_") & {f"slvt_share_{arguments.level}"}
    return report.close(f"{arguments.level} SLVT share", "slvt_share_", listed)


if __name__ == "__main__":
    sys.exit(main())
