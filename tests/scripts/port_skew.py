#!/usr/bin/env python3
# ============================================================================
# port_skew.py: clock arrival at registers on port and boundary paths
# ============================================================================
import argparse
import collections
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report, CheckError, pending_keys  # noqa: E402

# Sign-off limit on ASAP7: registers on port paths within 5% of the period
# or 30 ps of the mean, whichever is wider
LIMIT_SHARE = 0.05
LIMIT_PS = 30.0


def limit_of(period):
    return max(LIMIT_SHARE * period, LIMIT_PS)


def read_words(path, count):
    if not path.is_file():
        raise CheckError(f"no {path}")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        words = line.split()
        if len(words) != count:
            raise CheckError(f"{path}: unread line {line!r}")
        rows.append(words)
    return rows


class TimingRun:
    def __init__(self, folder):
        self.folder = folder
        self.mode, _, self.corner = folder.name.rpartition("_")
        summary = dict(read_words(folder / "summary.txt", 2))
        if summary.get("done") != "1":
            raise CheckError(f"{folder}/summary.txt ends before the timing run did")
        self.clocks = summary.get("clocks")
        if self.clocks not in ("propagated", "ideal"):
            raise CheckError(f"{folder}/summary.txt does not say how clocks were timed")
        try:
            self.periods = {name: float(period) for name, period in read_words(folder / "clocks.txt", 2)}
            self.arrivals = {}
            for name, clock, early, late in read_words(folder / "arrivals.txt", 4):
                # With ideal clocks only the early arrival holds the ideal latency
                time = float(early) if self.clocks == "ideal" else (float(early) + float(late)) / 2
                self.arrivals[name] = (clock, time)
        except ValueError as error:
            raise CheckError(f"{folder}: unread number ({error})") from None
        self.ends = collections.defaultdict(set)
        for scope, name in read_words(folder / "boundary.txt", 2):
            self.ends[scope].add(name)
        if not self.arrivals or not self.ends:
            raise CheckError(f"{folder} holds no registers or no boundaries")
        self.partitions = sorted(scope for scope in self.ends if scope != "ports")

    def registers(self, scope):
        """Registers at the ends of paths across a boundary, by clock."""
        found = collections.defaultdict(list)
        for name in self.ends[scope]:
            if name in self.arrivals:
                clock, time = self.arrivals[name]
                found[clock].append((time, name))
        return found


def spread_text(entries, inside):
    times = [time for time, _ in entries]
    within = [time for time, name in entries if name.startswith(inside)] if inside else []
    outside = [time for time, name in entries if not inside or not name.startswith(inside)]
    text = f"spread {max(times) - min(times):6.1f} ps over {len(entries)} registers"
    if within:
        text += f", inside {min(within):.1f} to {max(within):.1f}"
    if outside:
        text += f", {'outside' if inside else 'all'} {min(outside):.1f} to {max(outside):.1f} ps"
    return text


def judge(run, report, mutations):
    key = f"{run.mode}/{run.corner}"

    if "late-partition" in mutations and run.partitions:
        victim = run.partitions[-1] + "/"
        for name, (clock, time) in list(run.arrivals.items()):
            if name.startswith(victim):
                run.arrivals[name] = (clock, time + 3 * limit_of(run.periods.get(clock, 0.0)))

    # Boundaries of the partitions
    for scope in run.partitions:
        found = run.registers(scope)
        if not found:
            raise CheckError(f"{key}: no register on a path across {scope}")
        faults, texts = [], []
        for clock, entries in sorted(found.items()):
            if clock not in run.periods:
                raise CheckError(f"{key}: no period for {clock}")
            inside = [name for _, name in entries if name.startswith(scope + "/")]
            if not inside or len(inside) == len(entries):
                raise CheckError(f"{key}: the paths across {scope} on {clock} have registers on one side only")
            limit = limit_of(run.periods[clock])
            times = [time for time, _ in entries]
            if max(times) - min(times) > limit + 1e-6:
                faults.append(clock)
            texts.append(f"{clock} {spread_text(entries, scope + '/')}, limit {limit:.1f}")
        report.item(f"{scope}/{key}", not faults, "; ".join(texts))

    # Top-level ports, reported only, since the sign-off judges them
    for clock, entries in sorted(run.registers("ports").items()):
        limit = limit_of(run.periods.get(clock, 0.0))
        report.info(f"{key} ports on {clock}: {spread_text(entries, '')}, limit {limit:.1f}")

    # Insertion delay of each partition against the top's own registers
    by_scope = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (clock, time) in run.arrivals.items():
        scope = name.split("/")[0] if "/" in name else "top"
        by_scope[clock][scope].append(time)
    for clock, scopes in sorted(by_scope.items()):
        if "top" not in scopes:
            continue
        own = statistics.mean(scopes["top"])
        parts = [f"{scope} {statistics.mean(times) - own:+.1f}" for scope, times in sorted(scopes.items()) if scope != "top"]
        if parts:
            report.info(f"{key} {clock} mean arrival, top's own registers {own:.1f} ps; partitions against it: "
                        + ", ".join(parts) + " ps")


def main():
    parser = argparse.ArgumentParser(description="Skew at registers on port paths, across the partition boundaries")
    parser.add_argument("--runs", required=True, help="folder of the flat timing runs, one MODE_CORNER each")
    parser.add_argument("--design", required=True,
                        help="the top's name in the sign-off (fte or fte_final), the last part of each item's key")
    parser.add_argument("--allow-ideal", action="store_true",
                        help="let ideal clocks pass, for placed data, which has no tree")
    parser.add_argument("--mutate", action="append", default=[], choices=("late-partition",),
                        help="spoil the arrivals this way (the run must then fail)")
    arguments = parser.parse_args()

    report = Report()
    try:
        folders = sorted(path.parent for path in Path(arguments.runs).glob("*_*/summary.txt"))
        if not folders:
            raise CheckError(f"no flat timing runs in {arguments.runs}")
        runs = [TimingRun(folder) for folder in folders]
        kinds = {run.clocks for run in runs}
        if "ideal" in kinds:
            report.item("clocks", arguments.allow_ideal, "ideal clocks, so every register takes its ideal latency"
                        + (" (placed data)" if arguments.allow_ideal else ""))
        for run in runs:
            judge(run, report, arguments.mutate)
    except (CheckError, OSError) as error:
        report.item("run", False, f"the check could not run: {error}")

    # Both revisions share signoff/pending, so each key ends with its top's
    # name: port_skew_u_front_func_slow_fte is the base's, and the revision's
    # keys end with _fte_final
    suffix = f"_{arguments.design}"
    listed = set() if arguments.mutate else {key for key in pending_keys("port_skew_") if key.endswith(suffix)}
    return report.close("port skew", "port_skew_", listed, suffix)


if __name__ == "__main__":
    sys.exit(main())
