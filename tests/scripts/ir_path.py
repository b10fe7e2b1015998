#!/usr/bin/env python3
# ============================================================================
# ir_path.py: where the top's static drop lies, per layer and via
# ============================================================================
import argparse
import csv
import math
import re
import sys
from pathlib import Path

PARTITIONS = ("u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
SUPPLIES = ("VDD=0.7", "VSS=0")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Nodes are written to 0.1 nm
EPSILON = 1e-4


class InputError(Exception):
    pass


def level(layer):
    found = re.fullmatch(r"[A-Za-z]+(\d+)", layer)
    if not found:
        raise InputError(f"unknown layer {layer!r}")
    return int(found[1])


def rows_of(path, columns):
    """Every row of a solver file, with its header checked and each field read."""
    if not path.is_file():
        raise InputError(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            raise InputError(f"{path}: header {header} where {columns} was expected")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise InputError(f"{path} line {number}: {len(row)} fields of {len(columns)}, so the file is cut off or spoiled")
            yield number, row


# ---------------------------------------------------------------- solver files
def read_voltages(path):
    """{instance: (x, y, volts)} of every supply terminal."""
    voltages = {}
    for number, row in rows_of(path, VOLTAGE_COLUMNS):
        try:
            voltages[row[0].replace("\\", "")] = (float(row[3]), float(row[4]), float(row[5]))
        except ValueError:
            raise InputError(f"{path} line {number}: unread row {row}") from None
    if not voltages:
        raise InputError(f"{path} holds no terminal")
    return voltages


def read_segments(path, pin_layer):
    """The pin layer's segments and the vias above it, each as (node, node, amperes), and the top layer's largest current."""
    wires, vias, top_current, top_level, top_nodes = [], [], {}, 0, set()
    for number, row in rows_of(path, CURRENT_COLUMNS):
        try:
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            amperes = abs(float(row[6]))
        except ValueError:
            raise InputError(f"{path} line {number}: unread row {row}") from None
        top_level = max(top_level, level(first[0]), level(second[0]))
        if first[0] == second[0]:
            top_current[first[0]] = max(top_current.get(first[0], 0.0), amperes)
            if level(first[0]) == level(pin_layer) + 1:
                top_nodes.update((first, second))
            if first[0] == pin_layer:
                wires.append((first, second, amperes))
        elif pin_layer in (first[0], second[0]) and level(first[0]) + level(second[0]) == 2 * level(pin_layer) + 1:
            vias.append((first, second, amperes) if first[0] == pin_layer else (second, first, amperes))
    if not wires or not vias:
        raise InputError(f"{path} has no segment on {pin_layer} or no via above it")
    if top_level != level(pin_layer) + 1:
        raise InputError(f"{path}: the grid ends on level {top_level}, not just above {pin_layer}")

    # The solver writes the rows node by node, so a file cut at a line end loses the top layer's wires first
    if stray := [node for _, node, _ in vias if node not in top_nodes]:
        raise InputError(f"{path}: {len(stray)} vias reach no wire on {stray[0][0]}, so the file is cut off")
    return wires, vias, top_current.get(f"M{top_level}", 0.0)


# ---------------------------------------------------------------- entry points
def entries_of(partition, voltages, wires, vias):
    """The pin layer's nodes through which the solver draws a partition's current.

    The solver ties every pin shape of a block, at the shape's centre, to one
    node at the mean of those centres. On a partition whose pins all span it,
    the centres lie on one line through that node, take no via, and have that
    node as their mean. Partitions in one column share the line, so the
    entries are split where the gap along it exceeds one and a half pitches.
    """
    x, y, _ = voltages[partition]
    via_nodes = {node for node, _, _ in vias}
    touching = {}
    for first, second, amperes in wires:
        for node in (first, second):
            touching.setdefault(node, []).append((first, second, amperes))
    found = []
    for axis, centre, other, base in ((1, x, 2, y), (2, y, 1, x)):
        line = sorted((node for node in touching if abs(node[axis] - centre) < EPSILON and node not in via_nodes),
                      key=lambda node: node[other])
        if len(line) < 2:
            continue
        gaps = sorted(b[other] - a[other] for a, b in zip(line, line[1:]))
        pitch = gaps[len(gaps) // 2]
        groups = [[line[0]]]
        for previous, node in zip(line, line[1:]):
            if node[other] - previous[other] > 1.5 * pitch:
                groups.append([])
            groups[-1].append(node)
        for group in groups:
            if abs(sum(node[other] for node in group) / len(group) - base) < 0.01 and len(group) > len(found):
                found = group
    if not found:
        raise InputError(f"no entry of {partition} lies on a line through its node ({x:g}, {y:g}) with that node as its mean")
    return {node: touching[node] for node in found}


def branches(entry, segments, via_current):
    """Each wire from an entry to a via: (far node, length, amperes on the wire, amperes in the via)."""
    found = []
    for first, second, amperes in segments:
        far = second if first == entry else first
        if far in via_current:
            found.append((far, math.dist(entry[1:], far[1:]), amperes, via_current[far]))
    return found


def fit(equations):
    """Least squares of drop = wire amperes x um x ohms/um + via amperes x ohms, through the origin."""
    aa = sum(a * a for a, _, _ in equations)
    ab = sum(a * b for a, b, _ in equations)
    bb = sum(b * b for _, b, _ in equations)
    ay = sum(a * y for a, _, y in equations)
    by = sum(b * y for _, b, y in equations)
    determinant = aa * bb - ab * ab
    if len(equations) < 2 or determinant <= 0:
        raise InputError("too few independent branches to separate wire from via resistance")
    return (ay * bb - by * ab) / determinant, (aa * by - ab * ay) / determinant


# ---------------------------------------------------------------- report
def analyse(folder, net, supply, rail, partitions, pin_layer):
    voltages = read_voltages(folder / f"{net}.voltage.csv")
    wires, vias, top_current = read_segments(folder / f"{net}.current.csv", pin_layer)
    via_current = {}
    for node, _, amperes in vias:
        via_current[node] = via_current.get(node, 0.0) + amperes

    missing = [name for name in partitions if name not in voltages]
    if missing:
        raise InputError(f"{net}: the voltage file has no row for {', '.join(missing)}")

    worst_name, (worst_x, worst_y, worst_volts) = max(voltages.items(), key=lambda item: abs(item[1][2] - supply))
    print(f"{net}: worst {1e3 * abs(worst_volts - supply):.2f} mV ({100 * abs(worst_volts - supply) / rail:.3f}% of {rail:g} V) "
          f"at {worst_name} ({worst_x:g}, {worst_y:g})")
    print(f"{net}: largest current on the source layer {1e3 * top_current:.3g} mA, so its straps are held ideal"
          if top_current < 1e-9 else f"{net}: the source layer carries up to {1e3 * top_current:.3g} mA")

    studied, equations = {}, []
    for name in partitions:
        entries = entries_of(name, voltages, wires, vias)
        drop = abs(voltages[name][2] - supply)
        paths = {entry: branches(entry, segments, via_current) for entry, segments in entries.items()}
        for entry_paths in paths.values():
            equations += [(wire * length, via, drop) for _, length, wire, via in entry_paths]
        studied[name] = (entries, paths, drop)
    if not all(wire > 0 for wire, _, _ in equations) or not all(drop > 0 for _, _, drop in equations):
        raise InputError(f"{net}: a partition draws no current, so its power was not known to the run")
    ohms_per_um, via_ohms = fit(equations)
    residual = max(abs(a * ohms_per_um + b * via_ohms - y) for a, b, y in equations)
    print(f"{net}: fitted {pin_layer} {ohms_per_um:.4g} ohm/um and {via_ohms:.4g} ohm per via array "
          f"over {len(equations)} branches, residual at most {1e3 * residual:.3g} mV")

    print(f"\n{'partition':<10} {'entries':>7} {'line':>14} {'mA':>7} {'mA/entry':>9} {'near um':>8} "
          f"{'far um':>7} {'drop mV':>8} {pin_layer + ' mV':>7} {'via mV':>7}")
    for name, (entries, paths, drop) in studied.items():
        total = sum(amperes for segments in entries.values() for _, _, amperes in segments)
        lengths = sorted({round(length, 3) for entry_paths in paths.values() for _, length, _, _ in entry_paths})
        heaviest = max(entries, key=lambda entry: sum(amperes for _, _, amperes in entries[entry]))
        near = min(paths[heaviest], key=lambda branch: branch[1])
        on_x = len({node[1] for node in entries}) == 1
        line = f"x={next(iter(entries))[1]:g}" if on_x else f"y={next(iter(entries))[2]:g}"
        print(f"{name:<10} {len(entries):>7} {line:>14} {1e3 * total:>7.2f} {1e3 * total / len(entries):>9.3f} "
              f"{lengths[0]:>8.3f} {lengths[-1]:>7.3f} {1e3 * drop:>8.2f} "
              f"{1e3 * near[2] * near[1] * ohms_per_um:>7.2f} {1e3 * near[3] * via_ohms:>7.2f}")

    name = worst_name if worst_name in studied else max(studied, key=lambda part: studied[part][2])
    entries, paths, drop = studied[name]
    entry = max(entries, key=lambda node: sum(amperes for _, _, amperes in entries[node]))
    via_layer, source_layer = f"V{level(pin_layer)}", f"M{level(pin_layer) + 1}"
    print(f"\n{net}: path from the sources to {name}, at its heaviest entry ({entry[1]:g}, {entry[2]:g}) on {entry[0]}")
    print(f"  {'element':<36} {'mA':>7} {'mV':>7} {'share':>6}")
    for far, length, wire, via in sorted(paths[entry], key=lambda branch: branch[1]):
        wire_mv, via_mv = 1e3 * wire * length * ohms_per_um, 1e3 * via * via_ohms
        rows = ((f"{source_layer} strap above, a source", None, 0.0),
                (f"{via_layer} array at ({far[1]:g}, {far[2]:g})", via, via_mv),
                (f"{pin_layer} pin, {length:.3f} um to the entry", wire, wire_mv),
                ("branch", None, wire_mv + via_mv))
        for label, amperes, millivolts in rows:
            current = "" if amperes is None else f"{1e3 * amperes:.3f}"
            print(f"  {label:<36} {current:>7} {millivolts:>7.2f} {100 * millivolts / (1e3 * drop):>5.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Split the top's static drop into layers and vias, from the solver's files")
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", action="append", metavar="NET=VOLTS", help="each net and its ideal voltage (repeat)")
    parser.add_argument("--partition", action="append", help="a hardened instance at the top (repeat)")
    parser.add_argument("--pin-layer", default="M6", help="the layer of the partitions' supply pins")
    arguments = parser.parse_args()

    try:
        supplies = {net: float(volts) for net, volts in (entry.split("=", 1) for entry in arguments.supply or SUPPLIES)}
        rail = max(supplies.values())
        for net, supply in supplies.items():
            analyse(Path(arguments.folder), net, supply, rail, arguments.partition or PARTITIONS, arguments.pin_layer)
    except (InputError, OSError, ValueError) as error:
        print(f"ir_path: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
