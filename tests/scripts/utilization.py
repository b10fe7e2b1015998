#!/usr/bin/env python3
# ============================================================================
# utilization.py: placed and routed utilization of a level
# ============================================================================
import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from check_report import Report, CheckError, pending_keys  # noqa: E402

# The target holds for the placed database of the frozen netlist, with taps
# and the placement's buffers, and without the spare cells, which are
# reported beside it. It must land within this many points of its
# level's target, either way. The routed figure, with the clock tree and the
# hold buffers, is printed beside it and not judged.
TOLERANCE = 2.0


def read_design(level, def_file, settings, limits, lef):
    if not Path(def_file).is_file():
        raise CheckError(f"no layout {def_file}")
    layout = check_floorplan.Def(def_file)
    unknown = sorted({c.master for c in layout.components.values()} - lef.macros.keys())
    if unknown:
        raise CheckError(f"no LEF for {unknown[:4]}")
    return check_floorplan.Design(level, layout, lef, dict(settings), limits["routing"])


def spoil_outline(design):
    x0, y0, x1, y1 = design.core()
    design.settings["CORE_AREA"] = f"{x0} {y0} {x0 + 1.25 * (x1 - x0)} {y1}"
    design.layout.die = [(x0 + 1.25 * (x - x0), y) for x, y in design.layout.die]


def figures_of(design):
    percent, cells, free = check_floorplan.utilization_of(design)
    with_spares, all_cells, _ = check_floorplan.utilization_of(design, spares=True)
    return percent, (f"{percent:.1f}% of the function's cells ({cells:.0f} um2 in {free:.0f} um2 of rows), "
                     f"{with_spares:.1f}% with the spare cells ({all_cells - cells:.0f} um2)")


def main():
    parser = argparse.ArgumentParser(description="Placed utilization of a level against its target, routed beside it")
    parser.add_argument("--level", required=True, choices=("fte", "fte_front", "fte_slice"))
    parser.add_argument("--placed-def", required=True, help="DEF of the placed database after timing repair")
    parser.add_argument("--routed-def", help="DEF of the routed level; left out until the level is routed")
    parser.add_argument("--mutate", action="append", default=[], choices=("outline",),
                        help="spoil the layout this way (the run must then fail)")
    parser.add_argument("--revision", choices=sorted(check_floorplan.UTILIZATION_TARGETS), default="base")
    arguments = parser.parse_args()
    name = arguments.level + check_floorplan.SUFFIX[arguments.revision]

    report = Report()
    try:
        names = ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "CORE_AREA", "MACRO_NAMES", "PARTITION_NAMES",
                 "SCAN_CHAINS", "FTE_CHANNEL_UM"]
        settings = check_floorplan.settings_of(arguments.level, names, arguments.revision)
        limits = tomllib.loads((check_floorplan.PROJECT / "signoff" / f"{name}.limits.toml").read_text())
        lef = check_floorplan.read_lefs(arguments.level, settings)
        placed = read_design(arguments.level, arguments.placed_def, settings, limits, lef)
        routed = None
        if arguments.routed_def:
            routed = read_design(arguments.level, arguments.routed_def, settings, limits, lef)

        if "outline" in arguments.mutate:
            for design in (placed, routed):
                if design:
                    spoil_outline(design)
            print("      spoiled on purpose: outline")

        percent, figures = figures_of(placed)
        target = check_floorplan.UTILIZATION_TARGETS[arguments.revision].get(arguments.level)
        if target is None:
            report.item(name, True, f"placed {figures}, no target at this level")
        else:
            report.item(name, abs(percent - target) <= TOLERANCE,
                        f"placed {figures}, target {target:g}% within {TOLERANCE:g} points")
        if routed:
            report.info(f"routed {figures_of(routed)[1]}, with the clock tree and hold buffers")
        else:
            report.info("routed figure not measured: no routed layout given")
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError,
            check_floorplan.CheckError) as error:
        report.item("run", False, f"the check could not run: {type(error).__name__}: {error}")

    listed = set() if arguments.mutate else pending_keys("utilization_") & {f"utilization_{name}"}
    return report.close(f"{arguments.level} utilization", "utilization_", listed)


if __name__ == "__main__":
    sys.exit(main())
