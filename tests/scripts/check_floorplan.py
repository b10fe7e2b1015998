#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level against its floorplan and scan targets
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
# The revision's build folder, which holds the partitions' abstracts
BUILD = Path(os.environ.get("FTE_BUILD_DIR", PROJECT / "build"))

# Specification: utilization at RTL freeze (percent) and the widest channel.
# The owner revocation revision keeps the base's outlines, and its slices
# were planned near 65%.
UTILIZATION_TARGETS = {"base": {"fte_slice": 59.0, "fte_front": 63.0},
                       "final": {"fte_slice": 65.0, "fte_front": 63.0}}
UTILIZATION_TARGET = UTILIZATION_TARGETS["base"]
SUFFIX = {"base": "", "final": "_final"}
UTILIZATION_ABOVE = 2.0
UTILIZATION_BELOW = 10.0
CHANNEL_MAX_UM = 12.0
PARTITIONS = ("u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3")

ROTATED = {"W", "E", "FW", "FE"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- settings
def settings_of(level, names, revision="base"):
    """Values of make variables after the level's config.mk, as the flow reads them for the revision."""
    config = PROJECT / "flow" / level / "config.mk"
    if not config.is_file():
        raise CheckError(f"no settings {config}")
    printer = "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(f"include {config}\n.PHONY: show-settings\nshow-settings:\n{printer}")
        makefile = handle.name
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile, "show-settings",
                                 f"REVISION={revision}"],
                                cwd=PROJECT, capture_output=True, text=True, check=False)
    finally:
        os.unlink(makefile)
    if result.returncode:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"settings not printed: {missing}")
    return values


def package_constant(name):
    text = (PROJECT / "rtl" / "fte_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*([A-Z_0-9 +*]+);", text)
    if not found:
        raise CheckError(f"fte_pkg has no {name}")
    expression = found[1]
    for other in re.findall(r"[A-Z_]+", expression):
        expression = expression.replace(other, str(package_constant(other)))
    return int(eval(expression, {"__builtins__": {}}))


# ---------------------------------------------------------------- LEF
class Lef:
    def __init__(self):
        self.layers = []            # routing layers, lowest first
        self.directions = {}
        self.macros = {}            # name -> dict(kind, width, height, pins)

    def read(self, path):
        macro = pin = None
        in_layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#")[0].split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER" and len(words) == 2:
                in_layer = words[1]
                continue
            if in_layer and macro is None:
                if words[:2] == ["TYPE", "ROUTING"]:
                    self.layers.append(in_layer)
                elif words[0] == "DIRECTION":
                    self.directions[in_layer] = words[1]
                elif words[:2] == ["END", in_layer]:
                    in_layer = None
                continue
            if words[0] == "MACRO":
                macro = {"kind": "", "width": 0.0, "height": 0.0, "pins": {}}
                self.macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["kind"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                pin_layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                pin_layer = words[1]
            elif pin is not None and words[0] == "RECT" and pin_layer:
                pin["shapes"].append((pin_layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                macro = None

    def level_of(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


def read_lefs(level, settings):
    lef = Lef()
    lef.read(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")
    for flavour in ("L", "R", "SL"):
        lef.read(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for macro in settings["MACRO_NAMES"].split():
        lef.read(PLATFORM / "lef" / f"{macro}.lef")
    for partition in settings["PARTITION_NAMES"].split():
        view = BUILD / partition / "views" / f"{partition}.lef"
        if not view.is_file():
            raise CheckError(f"no abstract {view}")
        lef.read(view)
    return lef


# ---------------------------------------------------------------- DEF
Component = collections.namedtuple("Component", "name master status x y orient")


class Def:
    SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES"}
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}

    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_route_layers = set()
        text = re.sub(r"(?m)(^|\s)#.*$", r"\1", Path(path).read_text())
        tokens = re.findall(r'"[^"]*"|\S+', text)
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token.endswith(";") and not token.startswith('"'):
                current.append(token[:-1])
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current[-2:] != ["END", "DESIGN"]:
            raise CheckError(f"{path}: the DEF does not end with END DESIGN")
        statements.append(current)
        section = None
        for words in statements:
            if not words:
                continue
            if section is None:
                if words[0] in self.SECTIONS:
                    section = words[0]
                    words = words[2:] if len(words) > 2 else []
                    if not words:
                        continue
                elif words[0] in self.HEADER:
                    self.header(words)
                    continue
                elif words[:2] == ["END", "DESIGN"]:
                    break
                else:
                    raise CheckError(f"{path}: unread statement {' '.join(words[:6])}")
            while words and words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                words = words[2:]
                if words and words[0] in self.SECTIONS:
                    section = words[0]
                    words = words[2:]
                elif words and words[0] in self.HEADER:
                    self.header(words)
                    words = []
                elif words[:2] == ["END", "DESIGN"]:
                    words = []
            if section and words:
                self.entry(section, words)

    def header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            self.die = [(x / self.units, y / self.units) for x, y in points]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            self.rows.append((x / self.units, y / self.units, count * step / self.units))

    def entry(self, section, words):
        if words[0] != "-":
            raise CheckError(f"unread line in {section}: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            self.components[name] = Component(name, words[2], status, x / self.units, y / self.units, orient)
        elif section == "PINS":
            pin = {"net": name, "direction": "", "use": "SIGNAL", "shapes": [], "status": "UNPLACED",
                   "x": 0.0, "y": 0.0, "orient": "N"}
            layer = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("DIRECTION", "USE", "NET") and index + 1 < len(words):
                    pin[word.lower()] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                    pin["shapes"].append((layer, *(value / self.units for value in numbers)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["status"] = word
                    pin["x"], pin["y"] = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                    pin["orient"] = words[index + 5]
                index += 1
            self.pins[name] = pin
        elif section == "NETS":
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.nets[name] = members
            self.signal_route_layers |= set(self.route_layers(words[index:]))
        elif section == "SPECIALNETS":
            self.special_layers |= set(self.route_layers(words))

    @staticmethod
    def route_layers(words):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and re.fullmatch(r"M\d+|Pad", words[index + 1]):
                yield words[index + 1]

    def pin_box(self, name):
        """Absolute box of a pin's first shape."""
        pin = self.pins[name]
        if not pin["shapes"] or pin["status"] == "UNPLACED":
            return None
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        corners = [turn(pin["orient"], x, y) for x, y in ((x0, y0), (x1, y1))]
        xs, ys = [x + pin["x"] for x, _ in corners], [y + pin["y"] for _, y in corners]
        return layer, min(xs), min(ys), max(xs), max(ys)


def turn(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


# ---------------------------------------------------------------- geometry
def box_of(component, lef):
    macro = lef.macros[component.master]
    width, height = macro["width"], macro["height"]
    if component.orient in ROTATED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def inside_polygon(x, y, polygon):
    inside = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def polygon_area(polygon):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def die_edges(polygon):
    """Edges of the die as (axis, position, low, high, outward), outward being the side the die does not cover."""
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1:
            middle = (min(y0, y1) + max(y0, y1)) / 2
            outward = "west" if not inside_polygon(x0 - 0.01, middle, polygon) else "east"
            edges.append(("x", x0, min(y0, y1), max(y0, y1), outward))
        else:
            middle = (min(x0, x1) + max(x0, x1)) / 2
            outward = "south" if not inside_polygon(middle, y0 - 0.01, polygon) else "north"
            edges.append(("y", y0, min(x0, x1), max(x0, x1), outward))
    return edges


def notch_of(polygon):
    """The L's notch as a box, from its six corners."""
    if len(polygon) != 6:
        return None
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    inner = [(x, y) for x, y in polygon if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        return None
    x, y = inner[0]
    box = (x, y, max(xs), max(ys))
    return box if not inside_polygon((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, polygon) else None


# ---------------------------------------------------------------- the design under check
class Design:
    def __init__(self, level, layout, lef, settings, limits):
        self.level, self.layout, self.lef, self.settings, self.limits = level, layout, lef, settings, limits
        self.macros = {name: c for name, c in layout.components.items()
                       if lef.macros.get(c.master, {}).get("kind", "").startswith("BLOCK")}
        self.cells = {name: c for name, c in layout.components.items() if name not in self.macros}
        self.bbox = (min(x for x, _ in layout.die), min(y for _, y in layout.die),
                     max(x for x, _ in layout.die), max(y for _, y in layout.die))

    def halo(self):
        values = [float(value) for value in self.settings["MACRO_PLACE_HALO"].split()]
        return (values + values)[:2] if values else (0.0, 0.0)

    def core(self):
        values = [float(value) for value in self.settings["CORE_AREA"].split()]
        return tuple(values) if len(values) == 4 else self.bbox

    def signal_pins(self):
        return {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, ok, detail):
        self.results.append((name, ok, detail))
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")

    def info(self, text):
        print(f"      {text}")


# ---------------------------------------------------------------- checks
def check_routing_layers(design, report):
    lef, limits = design.lef, design.limits
    top, supply = limits["top_layer"], limits["top_supply_layer"]
    highest = design.settings["MAX_ROUTING_LAYER"]
    report.item("routing/settings", lef.level_of(highest) <= lef.level_of(top) and lef.level_of(highest) >= 0,
                f"MAX_ROUTING_LAYER {highest}, limit {top}")
    above = sorted(name for name, pin in design.signal_pins().items()
                   if any(lef.level_of(shape[0]) > lef.level_of(top) for shape in pin["shapes"]))
    wires = sorted(layer for layer in design.layout.signal_route_layers if lef.level_of(layer) > lef.level_of(top))
    report.item("routing/signals", not above and not wires,
                f"signal pins and wires up to {top}" if not above and not wires
                else f"above {top}: pins {above[:4]} ({len(above)}), wires on {wires}")
    supply_pins = {shape[0] for name, pin in design.layout.pins.items() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["shapes"]}
    grid = sorted(design.layout.special_layers, key=lef.level_of)
    ok = supply_pins == {supply} and all(lef.level_of(layer) <= lef.level_of(supply) for layer in grid)
    report.item("routing/supply", ok, f"supply pins on {sorted(supply_pins)}, grid on {grid}, limit {supply}")


def is_spare(name):
    return name.startswith("spare_")


def utilization_of(design, spares=False):
    """Standard-cell area, fill left out, over the core less the macros and their halos: (percent, cells, free).
    The spare cells count only with spares set, since the plan's targets are of the function's cells."""
    cell_area = sum(design.lef.macros[c.master]["width"] * design.lef.macros[c.master]["height"]
                    for name, c in design.cells.items()
                    if design.lef.macros[c.master]["kind"] != "CORE SPACER" and (spares or not is_spare(name)))
    core = design.core()
    halo_x, halo_y = design.halo()
    blocked = []
    for macro in design.macros.values():
        x0, y0, x1, y1 = box_of(macro, design.lef)
        box = (max(x0 - halo_x, core[0]), max(y0 - halo_y, core[1]), min(x1 + halo_x, core[2]), min(y1 + halo_y, core[3]))
        if box[0] < box[2] and box[1] < box[3]:
            blocked.append(box)
    if design.level == "fte":
        free = polygon_area(design.layout.die) - union_area(blocked)
    else:
        free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    return 100.0 * cell_area / free, cell_area, free


def check_utilization(design, report):
    target = UTILIZATION_TARGET.get(design.level)
    percent, cell_area, free = utilization_of(design)
    with_spares, spare_total, _ = utilization_of(design, spares=True)
    spares = f"; {with_spares:.1f}% with the spare cells ({spare_total - cell_area:.0f} um2)"
    if target is None:
        report.info(f"utilization {percent:.1f}% ({cell_area:.0f} um2 of cells in {free:.0f} um2){spares}, no target at this level")
        return
    ok = target - UTILIZATION_BELOW <= percent <= target + UTILIZATION_ABOVE
    report.item("utilization", ok, f"{percent:.1f}% of the function's cells ({cell_area:.0f} of {free:.0f} um2), target {target:g}% "
                f"(from {target - UTILIZATION_BELOW:g} to {target + UTILIZATION_ABOVE:g}){spares}")


def check_keep_outs(design, report):
    layout, lef = design.layout, design.lef
    unplaced = sorted(name for name, c in layout.components.items() if c.status == "UNPLACED")
    report.item("keep-out/placed", not unplaced, f"{len(layout.components)} instances placed" if not unplaced
                else f"unplaced: {unplaced[:4]} ({len(unplaced)})")
    halo_x, halo_y = design.halo()
    zones = []
    for macro in design.macros.values():
        x0, y0, x1, y1 = box_of(macro, lef)
        zones.append((macro.name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    core = design.core()
    crowded, outside = [], []
    for cell in design.cells.values():
        cell_box = box_of(cell, lef)
        if any(overlaps(cell_box, zone) for _, zone in zones):
            crowded.append(cell.name)
        middle = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
        if not inside_polygon(*middle, layout.die) or not (core[0] - 1e-6 <= cell_box[0] and cell_box[2] <= core[2] + 1e-6
                                                          and core[1] - 1e-6 <= cell_box[1] and cell_box[3] <= core[3] + 1e-6):
            outside.append(cell.name)
    report.item("keep-out/halos", not crowded, f"no cell within {halo_x:g} x {halo_y:g} um of {len(zones)} macros"
                if not crowded else f"cells in a macro or its halo: {crowded[:4]} ({len(crowded)})")
    report.item("keep-out/outline", not outside, "every cell inside the die and core" if not outside
                else f"cells outside the die or core (the notch included): {outside[:4]} ({len(outside)})")
    overlapping = []
    macros = list(design.macros.values())
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_of(first, lef), box_of(second, lef)):
                overlapping.append((first.name, second.name))
        x0, y0, x1, y1 = box_of(first, lef)
        if not all(inside_polygon(x, y, layout.die) or on_boundary(x, y, layout.die)
                   for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))):
            overlapping.append((first.name, "die"))
    report.item("keep-out/macros", not overlapping, f"{len(macros)} macros inside the die, apart"
                if not overlapping else f"overlaps: {overlapping[:4]}")


def on_boundary(x, y, polygon):
    for axis, position, low, high, _ in die_edges(polygon):
        if axis == "x" and abs(x - position) < 1e-6 and low - 1e-6 <= y <= high + 1e-6:
            return True
        if axis == "y" and abs(y - position) < 1e-6 and low - 1e-6 <= x <= high + 1e-6:
            return True
    return False


def pin_edge(design, name):
    """The die edge a pin stands on, by the side that the die does not cover."""
    found = design.layout.pin_box(name)
    if found is None:
        return None, None
    _, x0, y0, x1, y1 = found
    for axis, position, low, high, outward in die_edges(design.layout.die):
        if axis == "x" and x0 - 1e-6 <= position <= x1 + 1e-6 and low <= (y0 + y1) / 2 <= high:
            return outward, (position, (y0 + y1) / 2)
        if axis == "y" and y0 - 1e-6 <= position <= y1 + 1e-6 and low <= (x0 + x1) / 2 <= high:
            return outward, ((x0 + x1) / 2, position)
    return "inside", ((x0 + x1) / 2, (y0 + y1) / 2)


def check_pin_sides(design, report):
    pins = design.signal_pins()
    sides = {name: pin_edge(design, name) for name in pins}
    unplaced = sorted(name for name, (side, _) in sides.items() if side is None)
    off_edge = sorted(name for name, (side, _) in sides.items() if side == "inside")
    report.item("pins/edge", not unplaced and not off_edge, f"{len(pins)} signal pins on the die edge"
                if not unplaced and not off_edge else f"unplaced {unplaced[:3]}, off the edge {off_edge[:3]}")
    wrong = []
    if design.level == "fte":
        notch = notch_of(design.layout.die)
        spans = {name: box_of(design.macros[name], design.lef) for name in PARTITIONS if name in design.macros}
        for name, (side, place) in sides.items():
            if place is None or side == "inside":
                continue
            x, y = place
            facing_notch = notch is not None and ((side == "east" and abs(x - notch[0]) < 1e-6 and y >= notch[1])
                                                  or (side == "north" and abs(y - notch[1]) < 1e-6 and x >= notch[0]))
            if facing_notch:
                wrong.append(f"{name} faces the notch")
            elif re.match(r"lk[01]_", name):
                span = spans.get("u_front")
                if side != "west" or span is None or not span[1] <= y <= span[3]:
                    wrong.append(f"{name} on the {side} edge, not west beside the front end")
            elif re.match(r"res[01]_", name):
                below = spans.get("u_slice1")
                if side != "south" or below is None or not (below[0] + below[2]) / 2 <= x <= below[2]:
                    wrong.append(f"{name} on the {side} edge, not south under the east half of S1")
            elif name.startswith("scan_"):
                if side != "south":
                    wrong.append(f"{name} on the {side} edge, not south")
            elif name.startswith(("mb_", "reg_")):
                if side != "north" or (notch is not None and x > notch[0]):
                    wrong.append(f"{name} on the {side} edge, not north on the west arm")
            elif name in ("core_clk", "core_rst_n", "mgmt_clk", "mgmt_rst_n"):
                if side not in ("west", "north"):
                    wrong.append(f"{name} on the {side} edge, not west or north")
            else:
                wrong.append(f"{name} belongs to no interface")
    elif design.level == "fte_slice":
        wrong = [f"{name} on the {side} edge" for name, (side, _) in sides.items() if side not in (None, "inside", "north")]
    elif design.level == "fte_front":
        for name, (side, _) in sides.items():
            if side == "east":
                wrong.append(f"{name} on the east edge, which faces the notch")
            elif name.startswith(("lk0_", "lk1_")) and side != "west":
                wrong.append(f"{name} on the {side} edge, not west")
    report.item("pins/sides", not wrong, "every interface on its edge" if not wrong
                else f"{'; '.join(wrong[:4])} ({len(wrong)} pins)")


def pin_side_of_master(lef, master):
    """The edge of a macro's own frame that holds most of its signal pins."""
    macro = lef.macros[master]
    count = collections.Counter()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        distances = {"west": x0, "east": macro["width"] - x1, "south": y0, "north": macro["height"] - y1}
        count[min(distances, key=distances.get)] += 1
    return count.most_common(1)[0][0] if count else None


FLIPS = {"N": {}, "FS": {"north": "south", "south": "north"}, "FN": {"east": "west", "west": "east"},
         "S": {"north": "south", "south": "north", "east": "west", "west": "east"}}


def check_macro_orientation(design, report):
    lef = design.lef
    rotated = sorted(name for name, macro in design.macros.items() if macro.orient in ROTATED)
    report.item("macros/upright", not rotated, f"{len(design.macros)} macros upright" if not rotated
                else f"turned by 90 degrees: {rotated[:4]}")
    if design.level == "fte":
        check_stack(design, report)
    elif design.level == "fte_front":
        core = design.core()
        halo_x, _ = design.halo()
        owners = [m for m in design.macros.values() if m.master == "fakeram_256x128"]
        buffers = [m for m in design.macros.values() if m.master == "fakeregfile_64x64"]
        wrong = []
        for owner in owners:
            side = pin_side_of_master(lef, owner.master)
            side = FLIPS.get(owner.orient, {}).get(side, side)
            x0, _, x1, _ = box_of(owner, lef)
            if side != "west":
                wrong.append(f"{owner.name} has its pins {side}")
            if x0 < (core[0] + core[2]) / 2:
                wrong.append(f"{owner.name} stands west of the middle")
        if owners and max(box_of(m, lef)[2] for m in owners) < core[2] - 2 * halo_x - 1e-6:
            wrong.append("the owner tables leave room at the east edge")
        height = core[3] - core[1]
        for buffer in buffers:
            if box_of(buffer, lef)[1] > core[1] + height / 4:
                wrong.append(f"{buffer.name} is not in the south quarter")
        ok = len(owners) == 2 and len(buffers) == 2 and not wrong
        report.item("macros/front end", ok, "owner tables upright at the east end, pins west; reorder buffers south"
                    if ok else f"{len(owners)} owner tables, {len(buffers)} reorder buffers; {'; '.join(wrong[:4])}")


def check_stack(design, report):
    """The partitions' stack and the L of the plan's floorplan section."""
    lef, layout = design.lef, design.layout
    missing = [name for name in PARTITIONS if name not in design.macros]
    if missing:
        report.item("macros/stack", False, f"no partition {missing}")
        return
    boxes = {name: box_of(design.macros[name], lef) for name in PARTITIONS}
    notch = notch_of(layout.die)
    x0, y0, x1, y1 = design.bbox
    wrong = []
    if notch is None:
        wrong.append("the die is no L")
    else:
        if not (notch[0] <= (x0 + x1) / 2 and notch[1] <= (y0 + y1) / 2 and notch[2] == x1 and notch[3] == y1):
            wrong.append("the notch does not cover the northeast quarter")
        front = boxes["u_front"]
        if abs(front[2] - notch[0]) > 1e-6 or abs(front[1] - notch[1]) > 1e-6:
            wrong.append("the front end's southeast corner is not the notch's southwest corner")
    expected = {"u_slice0": "FS", "u_slice3": "FS", "u_front": "N", "u_slice1": "N", "u_slice2": "N"}
    for name, orient in expected.items():
        if design.macros[name].orient != orient:
            wrong.append(f"{name} is {design.macros[name].orient}, not {orient}")
    column = ["u_slice1", "u_front", "u_slice3", "u_slice0"]
    for lower, upper in zip(column, column[1:]):
        if boxes[upper][1] < boxes[lower][3] - 1e-6:
            wrong.append(f"{upper} is not above {lower}")
    if not (boxes["u_slice2"][0] >= boxes["u_slice1"][2] and abs(boxes["u_slice2"][1] - boxes["u_slice1"][1]) < 1e-6):
        wrong.append("u_slice2 is not east of u_slice1")
    side = pin_side_of_master(lef, design.macros["u_slice0"].master)
    for name, facing in (("u_slice0", "south"), ("u_slice3", "south"), ("u_slice1", "north"), ("u_slice2", "north")):
        turned = FLIPS.get(design.macros[name].orient, {}).get(side, side)
        if turned != facing:
            wrong.append(f"{name} has its pins {turned}, not {facing} towards the front end")
    report.item("macros/stack", not wrong, "S0 over S3 (MX), front end in the inner corner, S1 and S2 (R0) "
                "on the south edge, slice pins towards the front end" if not wrong else "; ".join(wrong[:4]))


def check_channels(design, report):
    if design.level != "fte":
        return
    lef, layout = design.lef, design.layout
    setting = float(design.settings["FTE_CHANNEL_UM"])
    report.item("channels/settings", setting <= CHANNEL_MAX_UM, f"FTE_CHANNEL_UM {setting:g}, limit {CHANNEL_MAX_UM:g}")
    boxes = {name: box_of(macro, lef) for name, macro in design.macros.items()}
    notch = notch_of(layout.die)
    x0, y0, x1, y1 = design.bbox
    obstacles = dict(boxes)
    if notch:
        obstacles["notch"] = notch
    widths, wide = [], []
    for name, box in boxes.items():
        for side in ("west", "east", "south", "north"):
            gap, neighbour = gap_towards(box, side, obstacles, name, (x0, y0, x1, y1))
            widths.append(gap)
            label = f"{name} {side} {gap:.2f} um to {neighbour}"
            if gap > CHANNEL_MAX_UM + 1e-6:
                wide.append(label)
    report.item("channels/widths", not wide, f"{len(widths)} channels from {min(widths):.2f} to {max(widths):.2f} um"
                if not wide else f"over {CHANNEL_MAX_UM:g} um: {'; '.join(wide)}")
    if notch:
        box_area, notch_area = (x1 - x0) * (y1 - y0), (notch[2] - notch[0]) * (notch[3] - notch[1])
        report.info(f"bounding box {x1 - x0:.3f} x {y1 - y0:.3f} um ({box_area:.0f} um2), notch from "
                    f"({notch[0]:.3f}, {notch[1]:.3f}) ({notch_area:.0f} um2), L {box_area - notch_area:.0f} um2")


def gap_towards(box, side, obstacles, own, bbox):
    limit = {"west": bbox[0], "east": bbox[2], "south": bbox[1], "north": bbox[3]}[side]
    neighbour = "the die edge"
    for name, other in obstacles.items():
        if name == own:
            continue
        if side in ("west", "east") and not (other[1] < box[3] and box[1] < other[3]):
            continue
        if side in ("south", "north") and not (other[0] < box[2] and box[0] < other[2]):
            continue
        if side == "west" and other[2] <= box[0] and other[2] > limit:
            limit, neighbour = other[2], name
        elif side == "east" and other[0] >= box[2] and other[0] < limit:
            limit, neighbour = other[0], name
        elif side == "south" and other[3] <= box[1] and other[3] > limit:
            limit, neighbour = other[3], name
        elif side == "north" and other[1] >= box[3] and other[1] < limit:
            limit, neighbour = other[1], name
    gap = {"west": box[0] - limit, "east": limit - box[2], "south": box[1] - limit, "north": limit - box[3]}[side]
    return gap, neighbour


# ---------------------------------------------------------------- scan chains
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, members in design.layout.nets.items():
            for inst, pin in members:
                self.net_of[inst, pin] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design.layout.pins[pin]["direction"] == "INPUT" else "INPUT"
        master = self.design.layout.components[inst].master
        return self.design.lef.macros[master]["pins"].get(pin, {}).get("direction", "")

    def master(self, inst):
        return self.design.layout.components[inst].master

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.layout.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.design.layout.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def single_stage(self, inst):
        """A buffer or an inverter: its one input and its one output."""
        if not re.match(r"(BUF|INV|HB|CKINV)", self.master(inst)):
            return None
        pins = self.design.lef.macros[self.master(inst)]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def clock_port(self, inst, pin="CLK"):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            source, source_pin = driver
            if source == "PIN":
                return source_pin
            if self.master(source).startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
                continue
            stage = self.single_stage(source)
            if stage is None:
                return None
            net = self.net_of.get((source, stage[0]))
        return None

    def next_stage(self, net, goal):
        """From a net along buffers to the one scan input or goal pin it feeds."""
        waiting, seen, found = [net], set(), []
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if (inst, pin) == goal:
                    found.append(("goal", inst, pin))
                elif inst != "PIN" and self.master(inst).startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, pin))
                elif inst != "PIN" and (stage := self.single_stage(inst)) and pin == stage[0]:
                    onward = self.net_of.get((inst, stage[1]))
                    if onward:
                        waiting.append(onward)
        return found


def check_chains(design, report):
    layout = design.layout
    netlist = Netlist(design)
    ports = sum(1 for name in layout.pins if name.startswith("scan_in["))
    own = package_constant("TOP_CHAINS" if design.level == "fte" else "PART_CHAINS")
    total = package_constant("SCAN_CHAINS") if design.level == "fte" else own
    report.item("scan/ports", ports == total and sum(1 for name in layout.pins if name.startswith("scan_out[")) == total,
                f"{ports} scan inputs, {total} wanted")
    wanted_clock = {}
    pairs = design.settings.get("SCAN_CHAINS", "").split()
    for chain, clock in zip(pairs[0::2], pairs[1::2]):
        wanted_clock[int(chain)] = clock
    flops = {name for name, c in layout.components.items() if c.master.startswith("SDF") and not is_spare(name)}
    spare_flops = {name for name, c in layout.components.items() if c.master.startswith("SDF") and is_spare(name)}
    plain = sorted(name for name, c in layout.components.items()
                   if re.match(r"(DFF|DHL|DLL)", c.master) and not c.master.startswith("DFFASRHQN"))
    report.item("scan/flops", not plain, f"{len(flops)} scan flops, the rest are synchronizer stages"
                if not plain else f"flops left out of scan: {plain[:4]} ({len(plain)})")
    on_chain, faults, lengths = collections.Counter(), [], []
    for chain in range(own):
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        goal = ("PIN", f"scan_out[{chain}]")
        net, members, clocks = start, [], set()
        while net is not None:
            found = netlist.next_stage(net, goal)
            if len(found) != 1:
                faults.append(f"chain {chain} {'ends' if not found else 'forks'} after {len(members)} flops")
                break
            kind, inst, _ = found[0]
            if kind == "goal":
                break
            members.append(inst)
            clocks.add(netlist.clock_port(inst))
            net = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
            if len(members) > len(flops):
                faults.append(f"chain {chain} loops")
                break
        on_chain.update(members)
        lengths.append(len(members))
        if len(clocks) != 1:
            faults.append(f"chain {chain} spans clocks {sorted(map(str, clocks))}")
        elif chain in wanted_clock and clocks != {wanted_clock[chain]}:
            faults.append(f"chain {chain} runs on {clocks.pop()}, not {wanted_clock[chain]}")
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    off = sorted(flops - set(on_chain))
    chained_spares = sorted(spare_flops & set(on_chain))
    report.item("scan/spares", not chained_spares, f"{len(spare_flops)} spare flops, on no chain" if not chained_spares
                else f"spare flops on a chain: {chained_spares[:4]} ({len(chained_spares)})")
    if twice or off:
        faults.append(f"{len(off)} scan flops on no chain, {len(twice)} on two")
    report.item("scan/chains", not faults, f"{own} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                "each on one clock" if not faults else "; ".join(faults[:4]))
    if design.level == "fte":
        check_partition_chains(netlist, own, total, report)


def check_partition_chains(netlist, own, total, report):
    """Chains past the top's own go straight to the front end (8 to 15) and slice n (16 + 8n on)."""
    faults = []
    for chain in range(own, total):
        index = chain - own
        partition = "u_front" if index < own else f"u_slice{index // own - 1}"
        bit = index % own
        for port, pin in ((f"scan_in[{chain}]", f"scan_in[{bit}]"), (f"scan_out[{chain}]", f"scan_out[{bit}]")):
            net = netlist.net_of.get(("PIN", port))
            reached, seen = set(), set()
            waiting = [net] if net else []
            while waiting and len(seen) < 64:
                current = waiting.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, member_pin in netlist.design.layout.nets.get(current, []):
                    reached.add((inst, member_pin))
                    if inst != "PIN" and (stage := netlist.single_stage(inst)):
                        other = stage[1] if member_pin == stage[0] else stage[0]
                        onward = netlist.net_of.get((inst, other))
                        if onward:
                            waiting.append(onward)
            if (partition, pin) not in reached:
                faults.append(f"{port} does not reach {partition}/{pin}")
    report.item("scan/partitions", not faults, f"chains {own} to {total - 1} meet their partitions' own"
                if not faults else "; ".join(faults[:4]))


# ---------------------------------------------------------------- spoiled inputs
def mutate(design, name):
    layout = design.layout
    pins = sorted(design.signal_pins())
    if name == "pin-edge":
        pin = layout.pins[pins[0]]
        if design.level == "fte":
            notch = notch_of(layout.die)
            pin["x"], pin["y"] = notch[0], (notch[1] + notch[3]) / 2
        elif design.level == "fte_slice":
            pin["y"] = design.bbox[1]
        else:
            pin["x"] = design.bbox[2]
    elif name == "pin-layer":
        pin = layout.pins[pins[0]]
        pin["shapes"][0] = ("M9", *pin["shapes"][0][1:])
    elif name == "macro-turn":
        macro = sorted(design.macros)[0]
        design.macros[macro] = layout.components[macro] = layout.components[macro]._replace(orient="W")
    elif name == "keep-out":
        cell = next(c for c in design.cells.values() if design.lef.macros[c.master]["kind"] == "CORE")
        macro = box_of(sorted(design.macros.values())[0], design.lef)
        target = notch_of(layout.die) if design.level == "fte" else macro
        moved = cell._replace(x=(target[0] + target[2]) / 2, y=(target[1] + target[3]) / 2)
        design.cells[cell.name] = layout.components[cell.name] = moved
    elif name == "channel":
        if design.level != "fte":
            raise CheckError("only the top has channels between partitions")
        layout.die = [(x + 20.0 if x == design.bbox[2] else x, y) for x, y in layout.die]
        design.bbox = (design.bbox[0], design.bbox[1], design.bbox[2] + 20.0, design.bbox[3])
    elif name == "chain":
        net = next(net for net, members in layout.nets.items() if any(pin == "SI" for _, pin in members))
        layout.nets[net] = [member for member in layout.nets[net] if member[1] != "SI"]
    elif name == "utilization":
        if design.level not in UTILIZATION_TARGET:
            raise CheckError(f"{design.level} has no utilization target")
        core = design.core()
        design.settings["CORE_AREA"] = " ".join(map(str, (core[0], core[1], (core[0] + core[2]) / 2, core[3])))
    else:
        raise CheckError(f"no mutation {name}")
    print(f"      spoiled on purpose: {name}")


MUTATIONS = ("pin-edge", "pin-layer", "macro-turn", "keep-out", "channel", "chain", "utilization")


# ---------------------------------------------------------------- main
def layout_file(arguments, work):
    if arguments.def_file:
        return Path(arguments.def_file)
    tool = os.environ.get("OPENROAD_EXE", "openroad")
    script = Path(work) / "write_def.tcl"
    target = Path(work) / "placed.def"
    script.write_text(f"read_db {Path(arguments.odb).resolve()}\nwrite_def {target}\n")
    result = subprocess.run([tool, "-no_splash", "-exit", str(script)], capture_output=True, text=True, check=False)
    if result.returncode or not target.is_file():
        raise CheckError(f"{tool} could not write a DEF of {arguments.odb}: {result.stdout[-300:]}{result.stderr[-300:]}")
    return target


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=("fte", "fte_front", "fte_slice"))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed DEF")
    source.add_argument("--odb", help="placed database, written to DEF by $OPENROAD_EXE")
    parser.add_argument("--mutate", action="append", default=[], choices=MUTATIONS,
                        help="spoil the design this way before the checks (the run must then fail)")
    parser.add_argument("--revision", choices=sorted(UTILIZATION_TARGETS), default="base")
    arguments = parser.parse_args()
    UTILIZATION_TARGET.clear()
    UTILIZATION_TARGET.update(UTILIZATION_TARGETS[arguments.revision])
    name = arguments.level + SUFFIX[arguments.revision]

    report = Report()
    try:
        names = ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "CORE_AREA", "MACRO_NAMES", "PARTITION_NAMES",
                 "SCAN_CHAINS", "FTE_CHANNEL_UM"]
        settings = settings_of(arguments.level, names, arguments.revision)
        limits = tomllib.loads((PROJECT / "signoff" / f"{name}.limits.toml").read_text())["routing"]
        lef = read_lefs(arguments.level, settings)
        with tempfile.TemporaryDirectory() as work:
            layout = Def(layout_file(arguments, work))
        unknown = sorted({c.master for c in layout.components.values()} - lef.macros.keys())
        if unknown:
            raise CheckError(f"no LEF for {unknown[:4]}")
        design = Design(arguments.level, layout, lef, settings, limits)
        for mutation in arguments.mutate:
            mutate(design, mutation)
        for check in (check_routing_layers, check_utilization, check_keep_outs, check_pin_sides,
                      check_macro_orientation, check_channels, check_chains):
            check(design, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        report.item("run", False, f"the check could not run: {type(error).__name__}: {error}")
    # Misses listed in signoff/pending stay open and printed. A listed row
    # with nothing failing under it is itself a failure, as in the sign-off.
    listed = set() if arguments.mutate else {key for key in pending_keys(name)
                                             if arguments.revision != "base" or not key.startswith(f"floorplan_{name}_final_")}
    keys = {item: f"floorplan_{name}_{item.replace('/', '_')}" for item, _, _ in report.results}
    missed = [name for name, ok, _ in report.results if not ok]
    still_open = [name for name in missed if keys[name] in listed]
    stale = sorted(listed - {keys[name] for name in missed})
    for key in stale:
        print(f"FAIL  pending                {key} is listed in signoff/pending but nothing fails under it")
    for name in still_open:
        print(f"OPEN  {name:<22} listed in signoff/pending as {keys[name]}")
    failed = len(missed) - len(still_open) + len(stale)
    print(f"{arguments.level}: {len(report.results) - len(missed)} passed, {failed} failed")
    return 1 if failed or not report.results else 0


def pending_keys(level):
    path = PROJECT / "signoff" / "pending"
    if not path.is_file():
        return set()
    keys = (line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#"))
    return {key for key in keys if key.startswith(f"floorplan_{level}_")}


if __name__ == "__main__":
    sys.exit(main())
