#!/usr/bin/env python3
# ============================================================================
# utilization.py: standard-cell utilization of a level's final layout
# ============================================================================
import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from check_report import Report, CheckError, pending_keys  # noqa: E402

# The targets hold at RTL freeze. The final layout must land within this
# many points of its level's target, either way.
TOLERANCE = 2.0


def main():
    parser = argparse.ArgumentParser(description="Utilization of a level's final DEF against its target")
    parser.add_argument("--level", required=True, choices=("fte", "fte_front", "fte_slice"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mutate", action="append", default=[], choices=("outline",),
                        help="spoil the layout this way (the run must then fail)")
    arguments = parser.parse_args()

    report = Report()
    try:
        names = ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "CORE_AREA", "MACRO_NAMES", "PARTITION_NAMES",
                 "SCAN_CHAINS", "FTE_CHANNEL_UM"]
        settings = check_floorplan.settings_of(arguments.level, names)
        limits = tomllib.loads((check_floorplan.PROJECT / "signoff" / f"{arguments.level}.limits.toml").read_text())
        lef = check_floorplan.read_lefs(arguments.level, settings)
        if not Path(arguments.def_file).is_file():
            raise CheckError(f"no layout {arguments.def_file}")
        layout = check_floorplan.Def(arguments.def_file)
        unknown = sorted({c.master for c in layout.components.values()} - lef.macros.keys())
        if unknown:
            raise CheckError(f"no LEF for {unknown[:4]}")
        design = check_floorplan.Design(arguments.level, layout, lef, settings, limits["routing"])

        if "outline" in arguments.mutate:
            x0, y0, x1, y1 = design.core()
            design.settings["CORE_AREA"] = f"{x0} {y0} {x0 + 1.25 * (x1 - x0)} {y1}"
            layout.die = [(x0 + 1.25 * (x - x0), y) for x, y in layout.die]
            print("      spoiled on purpose: outline")

        percent, cells, free = check_floorplan.utilization_of(design)
        target = check_floorplan.UTILIZATION_TARGET.get(arguments.level)
        figures = f"{percent:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2 of rows)"
        if target is None:
            report.item(arguments.level, True, f"{figures}, no target at this level")
        else:
            report.item(arguments.level, abs(percent - target) <= TOLERANCE,
                        f"{figures}, target {target:g}% within {TOLERANCE:g} points")
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError,
            check_floorplan.CheckError) as error:
        report.item("run", False, f"the check could not run: {type(error).__name__}: {error}")

    listed = set() if arguments.mutate else pending_keys("utilization_") & {f"utilization_{arguments.level}"}
    return report.close(f"{arguments.level} utilization", "utilization_", listed)


if __name__ == "__main__":
    sys.exit(main())
