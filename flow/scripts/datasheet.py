#!/usr/bin/env python3
# ============================================================================
# datasheet.py: integration datasheet tables from one build
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class DatasheetError(Exception):
    pass


def fail(path, item):
    raise DatasheetError(f"{path}: {item}")


def read_text(path, item):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(path, f"cannot read the {item} ({error.strerror})")
    if not text.strip():
        fail(path, f"the {item} is empty")
    return text


def number(text, path, item):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(path, f"{item} is not a number: {text!r}")
    if not math.isfinite(value):
        fail(path, f"{item} is not finite: {text!r}")
    return value


def not_older(path, reference, item):
    try:
        older = os.stat(path).st_mtime < os.stat(reference).st_mtime
    except OSError as error:
        fail(error.filename, f"cannot read the {item} or the file it is compared with ({error.strerror})")
    if older:
        fail(path, f"{item} is older than {reference}, so it is not of this build")


# ============================================================================
# Number formats
# ============================================================================

def fixed(value, digits=1):
    text = f"{value:,.{digits}f}"
    return "0." + "0" * digits if float(text.replace(",", "")) == 0 else text


def signed(value):
    text = fixed(value)
    return text if text.startswith("-") or float(text.replace(",", "")) == 0 else "+" + text


def micron(nm):
    return f"{nm / 1000:.3f}".rstrip("0").rstrip(".")


def position(nm):
    return f"{nm / 1000:.3f}"


def nanosecond(ps):
    return f"{ps / 1000:.3f}".rstrip("0").rstrip(".") + " ns"


def listing(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def spans(numbers):
    numbers = sorted(numbers)
    if len(numbers) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"{numbers[0]} to {numbers[-1]}"
    return ", ".join(str(value) for value in numbers)


def literal(name):
    return f"``{name}``"


# ============================================================================
# Table output
# ============================================================================

def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        if len(row) != len(widths):
            raise ValueError(f"row {row} has {len(row)} cells, the table {len(widths)}")
        for index, cell in enumerate(row):
            lines.append(("   * -" if index == 0 else "     -") + (" " + cell if cell else ""))
    return "\n".join(lines) + "\n"


# ============================================================================
# LEF abstract
# ============================================================================

def nm(text, path, item):
    return int(round(number(text, path, item) * 1000))


def read_lef(path, design):
    text = read_text(path, "abstract")
    macro, pins, pin, layer = None, {}, None, None
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        where = f"line {line_number}"
        if key == "MACRO":
            if macro is not None:
                fail(path, f"a second MACRO at {where}")
            macro = {"name": words[1], "size": None, "class": None, "symmetry": None}
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                fail(path, f"SIZE at {where} not read: {line.strip()}")
            macro["size"] = (nm(words[1], path, f"SIZE width at {where}"),
                             nm(words[3], path, f"SIZE height at {where}"))
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SYMMETRY" and pin is None:
            macro["symmetry"] = " ".join(words[1:])
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and pin is not None:
            if len(words) != 5:
                fail(path, f"RECT at {where} not read: {line.strip()}")
            x1, y1, x2, y2 = (nm(word, path, f"RECT at {where}") for word in words[1:5])
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "OBS":
            pin = None
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins and pins[words[1]] is pin:
            pin = None
    if macro is None or macro["name"] != design:
        fail(path, f"no MACRO {design}")
    if macro["size"] is None:
        fail(path, "no SIZE of the macro")
    if macro["class"] is None:
        fail(path, "no CLASS of the macro")
    for name, pin in pins.items():
        if pin["use"] is None or pin["direction"] is None:
            fail(path, f"pin {name} has no USE or DIRECTION")
        if not pin["shapes"]:
            fail(path, f"pin {name} has no shape")
    macro["pins"] = pins
    return macro


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}


def supply_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}


BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGES = ("north", "south", "west", "east")

# Block on the far side of each interface, by port prefix
FACES = [(("track_",), "sorter"), (("result_",), "formatter"), (("cfg_",), "control bus"),
         (("scan_", "test_mode"), "test controller"), (("clk", "rst_n"), "clock and reset distribution")]


def faces_of(name, path):
    for prefixes, far_side in FACES:
        if name.startswith(prefixes):
            return far_side
    fail(path, f"pin {name} belongs to no interface of the datasheet")


def place_pins(lef, path):
    width, height = lef["size"]
    placed = {}
    for name, pin in signal_pins(lef).items():
        if len(pin["shapes"]) != 1:
            fail(path, f"pin {name} has {len(pin['shapes'])} shapes, the pin table takes one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edges = [edge for edge, on in zip(EDGES, (y2 == height, y1 == 0, x1 == 0, x2 == width)) if on]
        if len(edges) != 1:
            fail(path, f"pin {name} is not on exactly one edge of the outline")
        edge = edges[0]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        size = (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)
        placed[name] = {"edge": edge, "layer": layer, "at": along, "size": size}
    return placed


# ============================================================================
# Liberty models
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def line_at(text, offset):
    return text.count("\n", 0, offset) + 1


def liberty_tokens(text, path):
    tokens, end = [], 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != end:
            fail(path, f"text not read at line {line_at(text, end)}")
        end = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if end != len(text):
        fail(path, f"text not read at line {line_at(text, end)}")
    return tokens


def read_liberty(path):
    text = read_text(path, "timing model")
    tokens = liberty_tokens(text, path)
    index = 0

    def group(kind, arguments):
        nonlocal index
        node = {"kind": kind, "name": arguments[0] if arguments else "", "attributes": {}, "groups": []}
        while True:
            if index >= len(tokens):
                fail(path, f"group {kind}({node['name']}) is not closed")
            token = tokens[index]
            if token == "}":
                index += 1
                return node
            if token == ";":
                index += 1
                continue
            name = token
            index += 1
            if index >= len(tokens):
                fail(path, f"statement {name} is cut off")
            if tokens[index] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index] != ";":
                    if tokens[index] in "{}":
                        fail(path, f"attribute {name} of {kind}({node['name']}) has no ';'")
                    value.append(tokens[index])
                    index += 1
                index += 1
                node["attributes"][name] = " ".join(value).strip('"')
            elif tokens[index] == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    node["groups"].append(group(name, arguments))
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
            else:
                fail(path, f"statement {name} in {kind}({node['name']}) not read")

    if tokens[:2] != ["library", "("] or len(tokens) < 5 or tokens[3:5] != [")", "{"]:
        fail(path, "no library group")
    index = 5
    library = group("library", [tokens[2].strip('"')])
    if index != len(tokens):
        fail(path, "text after the library group")
    return library


class Model:
    def __init__(self, path, design):
        self.path = path
        self.library = read_liberty(path)
        attributes = self.library["attributes"]
        if attributes.get("time_unit") != "1ps":
            fail(path, f"time_unit is {attributes.get('time_unit')!r}, the tables are written in ps")
        load_unit = attributes.get("capacitive_load_unit")
        if load_unit != [["1", "fF"]]:
            fail(path, f"capacitive_load_unit is {load_unit!r}, the tables are written in fF")
        cells = [node for node in self.library["groups"] if node["kind"] == "cell" and node["name"] == design]
        if len(cells) != 1:
            fail(path, f"{len(cells)} cells named {design}")
        self.pins = {}
        for node in cells[0]["groups"]:
            if node["kind"] == "pin":
                self.pins[node["name"]] = node
            elif node["kind"] == "bus":
                for bit in node["groups"]:
                    if bit["kind"] == "pin":
                        bit["attributes"].setdefault("direction", node["attributes"].get("direction"))
                        self.pins[bit["name"]] = bit

    def pin(self, name):
        if name not in self.pins:
            fail(self.path, f"no pin {name}")
        return self.pins[name]

    def direction(self, name):
        direction = self.pin(name)["attributes"].get("direction")
        if direction not in ("input", "output", "inout"):
            fail(self.path, f"pin {name} has no direction")
        return direction

    def capacitance(self, name):
        return number(self.pin(name)["attributes"].get("capacitance"), self.path, f"capacitance of pin {name}")

    def arc(self, name, timing_type, clock=None):
        found = [node for node in self.pin(name)["groups"] if node["kind"] == "timing"
                 and node["attributes"].get("timing_type") == timing_type
                 and (clock is None or node["attributes"].get("related_pin") == clock)]
        label = f"{timing_type} arc of pin {name}" + (f" to {clock}" if clock else "")
        if len(found) != 1:
            fail(self.path, f"{len(found)} {label}s, the datasheet reads one")
        return found[0], label

    def table(self, arc, kind, label):
        tables = [node for node in arc["groups"] if node["kind"] == kind]
        if len(tables) != 1:
            fail(self.path, f"{len(tables)} {kind} tables in the {label}")
        attributes = tables[0]["attributes"]
        rows = attributes.get("values")
        if not rows or len(rows) != 1 or len(rows[0]) != 1:
            fail(self.path, f"{kind} of the {label} has no single row of values")
        values = [number(word, self.path, f"{kind} of the {label}") for word in rows[0][0].split(",")]
        index = attributes.get("index_1")
        if "index_2" in attributes:
            fail(self.path, f"{kind} of the {label} is a two-dimensional table")
        loads = [number(word, self.path, f"index_1 of {kind} of the {label}")
                 for word in index[0][0].split(",")] if index else []
        return loads, values

    def scalar(self, arc, kind, label):
        loads, values = self.table(arc, kind, label)
        if loads or len(values) != 1:
            fail(self.path, f"{kind} of the {label} is not a single value")
        return values[0]

    def at_load(self, arc, kind, label, load):
        loads, values = self.table(arc, kind, label)
        if len(loads) < 2 or len(loads) != len(values):
            fail(self.path, f"{kind} of the {label} is not a load table")
        for low, high, first, second in zip(loads, loads[1:], values, values[1:]):
            if low <= load <= high:
                return first + (second - first) * (load - low) / (high - low)
        fail(self.path, f"{kind} of the {label} does not cover {load} fF")

    def constraint(self, name, timing_type, clock):
        arc, label = self.arc(name, timing_type, clock)
        return max(self.scalar(arc, "rise_constraint", label), self.scalar(arc, "fall_constraint", label))

    def clock_to_output(self, name, clock, load, pick):
        arc, label = self.arc(name, "rising_edge", clock)
        return pick(self.at_load(arc, "cell_rise", label, load), self.at_load(arc, "cell_fall", label, load))

    def insertion(self, clock):
        values = []
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            arc, label = self.arc(clock, timing_type)
            values.append(self.scalar(arc, "cell_rise", label))
        return values


# ============================================================================
# Constraints
# ============================================================================

def read_sdc(path):
    text = read_text(path, "constraints")
    variables, periods, loads = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set" and re.fullmatch(r"-?[\d.]+", words[2]):
            variables[words[1]] = float(words[2])
        elif words[:1] == ["create_clock"]:
            match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s", line.strip() + " ")
            if not match:
                fail(path, f"create_clock not read: {line.strip()}")
            value = match[2]
            if value.startswith("$"):
                if value[1:] not in variables:
                    fail(path, f"period variable {value} of clock {match[1]} is not set")
                periods[match[1]] = variables[value[1:]]
            else:
                periods[match[1]] = number(value, path, f"period of clock {match[1]}")
        elif words[:1] == ["set_load"]:
            match = re.match(r"set_load\s+(\S+)\s+\[(all_inputs|all_outputs)\]$", line.strip())
            if match:
                loads[match[2]] = number(match[1], path, f"load on {match[2]}")
    if not periods:
        fail(path, "no create_clock")
    return periods, loads


# ============================================================================
# Sign-off report
# ============================================================================

class SignoffReport:
    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(read_text(path, "sign-off report"))
        except json.JSONDecodeError as error:
            fail(path, f"not JSON ({error})")
        if not isinstance(self.data, dict) or not isinstance(self.data.get("figures"), dict) \
           or not isinstance(self.data.get("checks"), dict):
            fail(path, "no figures or checks")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(self.path, f"figure {name} is missing or not a number")
        return float(value)

    def check(self, name):
        if name in self.data.get("not_run", []):
            fail(self.path, f"check {name} was not run")
        check = self.data["checks"].get(name)
        if not isinstance(check, dict):
            fail(self.path, f"no check {name}")
        if check.get("status") not in ("pass", "open"):
            fail(self.path, f"check {name} has status {check.get('status')!r}, so its figures are not used")
        return check

    def item(self, check_name, item_name, pattern):
        check = self.check(check_name)
        items = [item for item in check.get("items", []) if item.get("name") == item_name]
        if len(items) != 1:
            fail(self.path, f"{len(items)} items {item_name} in check {check_name}")
        match = re.match(pattern, items[0].get("text", ""))
        if not match:
            fail(self.path, f"item {item_name} of check {check_name} not read: {items[0].get('text')!r}")
        return match

    def database_hash(self, final_odb):
        """The hash that the report holds for the final database described.

        An ECO's report also names the base's final database ([frozen]
        start), so the database is found by its path."""
        inputs = self.data.get("inputs") or {}
        keys = [key for key in inputs if os.path.normpath(key) == os.path.normpath(final_odb)]
        if len(keys) != 1:
            fail(self.path, f"{final_odb} is not among the inputs")
        return inputs[keys[0]]


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        fail(path, f"cannot read the final database ({error.strerror})")
    return digest.hexdigest()


# ============================================================================
# Tables
# ============================================================================

def outline_table(lef, lef_path, def_path, report, run):
    width, height = lef["size"]
    if abs(width / 1000 - report.figure("die_width_um")) > 0.0005 or \
       abs(height / 1000 - report.figure("die_height_um")) > 0.0005:
        fail(lef_path, f"SIZE {micron(width)} x {micron(height)} um differs from the sign-off report's die")

    # Core from the placement rows, which stop before the components
    units, placement_rows = None, []
    try:
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    break
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = number(words[3], def_path, "UNITS DISTANCE MICRONS")
                elif words[:1] == ["ROW"]:
                    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        fail(def_path, f"ROW not read: {line.strip()}")
                    x, y, columns, lines_up, step_x, step_y = (
                        int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                    placement_rows.append((x, y, x + columns * step_x, y + max(lines_up - 1, 0) * step_y))
    except OSError as error:
        fail(def_path, f"cannot read the final layout ({error.strerror})")
    except ValueError:
        fail(def_path, "a ROW holds a value that is not a whole number")
    if units is None or len(placement_rows) < 2:
        fail(def_path, "no UNITS or placement rows")
    heights = sorted({row[1] for row in placement_rows})
    if len(heights) < 2:
        fail(def_path, "placement rows at fewer than two heights")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    scale = 1000 / units
    corners = (min(row[0] for row in placement_rows), min(row[1] for row in placement_rows),
               max(row[2] for row in placement_rows), max(row[3] for row in placement_rows) + row_height)
    core = [round(value * scale) for value in corners]
    if abs((core[2] - core[0]) / 1000 - report.figure("core_width_um")) > 0.0005 or \
       abs((core[3] - core[1]) / 1000 - report.figure("core_height_um")) > 0.0005:
        fail(def_path, "the placement rows differ from the sign-off report's core")

    placed = place_pins(lef, lef_path)
    layers = {}
    for pin in placed.values():
        layers.setdefault(pin["layer"], set()).add(pin["edge"])
    layer_text = listing(f"{layer} ({', '.join(edge for edge in EDGES if edge in edges)})"
                         for layer, edges in sorted(layers.items()))
    sizes = sorted({pin["size"] for pin in placed.values()})
    size_text = ", ".join(f"{micron(along)} x {micron(depth)} um" for along, depth in sizes)
    empty = [edge for edge in EDGES if not any(pin["edge"] == edge for pin in placed.values())]
    signal_text = f"{len(placed)}, on {layer_text}, {size_text}"
    if empty:
        signal_text += f", none on the {listing(empty)} edge" + ("s" if len(empty) > 1 else "")

    supplies = supply_pins(lef)
    if not supplies:
        fail(lef_path, "no supply pins")
    supply_layers = sorted({shape[0] for pin in supplies.values() for shape in pin["shapes"]})
    supply_text = listing(f"{len(pin['shapes'])} {literal(name)}" for name, pin in sorted(supplies.items()))
    supply_text += f" straps on {listing(supply_layers)}"

    symmetry = f"symmetry {lef['symmetry']}" if lef["symmetry"] else "no symmetry"
    return [
        ["Outline (LEF ``SIZE``)", f"{micron(width)} x {micron(height)} um", run],
        ["Core inside the outline",
         f"{micron(core[0])} to {micron(core[2])} um in x, {micron(core[1])} to {micron(core[3])} um in y", run],
        ["Class, symmetry", f"{literal(lef['class'])}, {symmetry}, placed in R0", run],
        ["Signal pins", signal_text, run],
        ["Supply pins", supply_text, run],
    ]


def pin_rows(lef, lef_path):
    placed = place_pins(lef, lef_path)
    rows = []
    for edge in EDGES:
        on_edge = sorted((pin["at"], name) for name, pin in placed.items() if pin["edge"] == edge)
        buses, runs, current = {}, [], []
        for at, name in on_edge:
            match = BUS_BIT.match(name)
            if match:
                buses.setdefault(match[1], []).append((at, int(match[2])))
                if current:
                    runs.append(current)
                    current = []
            else:
                current.append((at, name))
        if current:
            runs.append(current)

        for bus, bits in buses.items():
            others = [name for name, pin in placed.items()
                      if BUS_BIT.match(name) and BUS_BIT.match(name)[1] == bus and pin["edge"] != edge]
            if others:
                fail(lef_path, f"bus {bus} lies on more than one edge")
            numbers = [bit for _, bit in bits]
            if sorted(numbers) != list(range(min(numbers), max(numbers) + 1)):
                fail(lef_path, f"bus {bus} has missing bits")
            if numbers != sorted(numbers):
                fail(lef_path, f"bus {bus} is not in ascending order with its lowest bit at the lower coordinate")
            name = f"{bus}[{max(numbers)}:{min(numbers)}]"
            layer = placed[f"{bus}[{min(numbers)}]"]["layer"]
            if any(placed[f"{bus}[{bit}]"]["layer"] != layer for bit in numbers):
                fail(lef_path, f"bus {bus} uses more than one layer")
            rows.append((edge, bits[0][0], [literal(name), edge, layer, str(len(bits)),
                                            f"{position(bits[0][0])} to {position(bits[-1][0])}",
                                            faces_of(bus, lef_path)]))
        for run in runs:
            names = [name for _, name in run]
            layers = sorted({placed[name]["layer"] for name in names})
            far_sides = []
            for name in names:
                if faces_of(name, lef_path) not in far_sides:
                    far_sides.append(faces_of(name, lef_path))
            rows.append((edge, run[0][0], [", ".join(literal(name) for name in names), edge, ", ".join(layers),
                                           str(len(names)), ", ".join(position(at) for at, _ in run),
                                           ", ".join(far_sides)]))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    return [row[2] for row in rows]


def strap_rows(lef, lef_path):
    rows = []
    for name, pin in sorted(supply_pins(lef).items()):
        shapes = pin["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
        if not vertical:
            fail(lef_path, f"supply pin {name} has shapes that are not vertical straps")
        lefts = sorted(shape[1] for shape in shapes)
        widths = sorted({shape[3] - shape[1] for shape in shapes})
        pitches = sorted({b - a for a, b in zip(lefts, lefts[1:])})
        bottoms = sorted({shape[2] for shape in shapes})
        tops = sorted({shape[4] for shape in shapes})
        rows.append([literal(name), str(len(shapes)), ", ".join(layers),
                     ", ".join(micron(width) for width in widths),
                     ", ".join(micron(pitch) for pitch in pitches) if pitches else "one strap",
                     f"{micron(lefts[0])} to {micron(lefts[-1])}",
                     f"{micron(bottoms[0])} to {micron(tops[-1])}"
                     + ("" if len(bottoms) == 1 and len(tops) == 1 else " (uneven)")])
    return rows


# One input and one output of each interface, and both ends of the cfg_clk chain
TIMED_PORTS = [("track_valid", "clk"), ("track_data[95]", "clk"), ("track_ready", "clk"),
               ("result_ready", "clk"), ("result_data[0]", "clk"),
               ("cfg_req", "cfg_clk"), ("cfg_wdata[0]", "cfg_clk"), ("cfg_ack", "cfg_clk"),
               ("cfg_rdata[31]", "cfg_clk"),
               ("scan_in[0]", "clk"), ("scan_out[0]", "clk"), ("scan_in[15]", "cfg_clk"),
               ("scan_out[15]", "cfg_clk"), ("scan_en", "clk")]


def port_timing_rows(models, load, run):
    rows = []
    for port, clock in TIMED_PORTS:
        cells = []
        for corner in ("ss", "ff"):
            late, early = models[corner], models[f"{corner}_min"]
            direction = late.direction(port)
            if direction != early.direction(port):
                fail(early.path, f"pin {port} is {early.direction(port)}, {direction} in {late.path}")
            if direction == "input":
                values = []
                for timing_type in ("setup_rising", "hold_rising"):
                    value = late.constraint(port, timing_type, clock)
                    if abs(value - early.constraint(port, timing_type, clock)) > 0.005:
                        fail(early.path, f"{timing_type} of pin {port} differs from the max model {late.path}")
                    values.append(value)
                arc = "setup, hold"
            else:
                values = [late.clock_to_output(port, clock, load, max),
                          early.clock_to_output(port, clock, load, min)]
                arc = "clock to output, max and min"
            cells.append(", ".join(fixed(value) for value in values))
        rows.append([literal(port), literal(clock), arc] + cells + [run])
    return rows


def capacitance_rows(models, lef):
    model = models["ss"]
    inputs = [name for name in sorted(signal_pins(lef)) if model.direction(name) == "input"]

    # Clock and asynchronous reset pins have no hold arc and get a row each
    timed = [name for name in inputs if any(node["kind"] == "timing"
                                            and node["attributes"].get("timing_type") == "hold_rising"
                                            for node in model.pin(name)["groups"])]
    if not timed:
        fail(model.path, "no input with a hold arc")
    cells = []
    for corner in ("ss", "ff"):
        values = [models[corner].capacitance(name) for name in timed]
        cells.append(f"{fixed(min(values))} to {fixed(max(values))}")
    rows = [[f"Data and test inputs ({len(timed)})"] + cells]
    for name in inputs:
        if name not in timed:
            rows.append([literal(name)] + [fixed(models[corner].capacitance(name)) for corner in ("ss", "ff")])
    return rows


def read_clock_report(path):
    text = read_text(path, "clock report")
    sections, current = {}, None
    line_pattern = re.compile(r"^(\S+)\s+(\d+) registers\s+insertion\s+(-?[\d.]+) ps mean,\s+(-?[\d.]+) to\s+"
                              r"(-?[\d.]+)\s+skew\s+(-?[\d.]+) ps$")
    for line in text.splitlines():
        header = re.match(r"^==== corner (\w+), mode (\w+) ====$", line)
        if header:
            current = (header[1], header[2])
            if current in sections:
                fail(path, f"corner {current[0]} in mode {current[1]} is reported twice")
            sections[current] = {}
            continue
        if current is None:
            continue
        if "registers without an arrival" in line:
            fail(path, f"registers without a clock arrival at {current[0]} in mode {current[1]}")
        match = line_pattern.match(line)
        if match:
            sections[current][match[1]] = {"mean": float(match[3]), "least": float(match[4]),
                                           "most": float(match[5]), "skew": float(match[6])}
    return sections


def clock_rows(func_periods, shift_periods, shift_path, models, clock_report, clock_report_path, report):
    for name in func_periods:
        key = f"period_{name}_ns"
        if abs(func_periods[name] / 1000 - report.figure(key)) > 0.0005:
            fail(report.path, f"{key} differs from the period of {name} in the func constraints")
    rows = []
    for clock, period in func_periods.items():
        if clock not in shift_periods:
            fail(shift_path, f"no clock {clock}")
        if shift_periods[clock] == period:
            period_text = nanosecond(period)
        else:
            period_text = f"{nanosecond(period)} (``func``), {nanosecond(shift_periods[clock])} (``shift``)"
        cells = [literal(clock), period_text]
        for corner in ("ss", "ff"):
            least, most = models[corner].insertion(clock)
            cells.append(f"{fixed(least)} to {fixed(most)}")
        means, skews = [], []
        for corner in ("ss", "ff"):
            section = clock_report.get((corner, "func"))
            if section is None:
                fail(clock_report_path, f"no section for corner {corner} in mode func")
            if clock not in section:
                fail(clock_report_path, f"no insertion line of {clock} at {corner} in mode func")
            means.append(fixed(section[clock]["mean"]))
            skews.append(fixed(section[clock]["skew"]))
        cells += [", ".join(means), ", ".join(skews)]
        rows.append(cells)

    # The sign-off report times the same database, so the main clock's figures
    # tie the clock report to this build
    main_clock = next(iter(func_periods))
    section = clock_report.get(("ss", "func"), {}).get(main_clock)
    if section is None:
        fail(clock_report_path, f"no insertion line of {main_clock} at ss in mode func")
    for key, value in (("clock_latency_ns", section["mean"]), ("clock_skew_ns", section["skew"])):
        if abs(report.figure(key) * 1000 - value) > 0.06:
            fail(clock_report_path, f"{main_clock} at ss reads {value} ps, the sign-off report's {key} "
                                    f"{report.figure(key) * 1000:.2f} ps, so the clock report is not of this build")
    return rows


# Interfaces of the view check, by the ports that it times
CHECKED_INTERFACES = [("Track input", ["track_valid", "track_data[95]", "track_ready"]),
                      ("Results", ["result_ready", "result_data[0]"]),
                      ("Register port", ["cfg_req", "cfg_wdata[0]", "cfg_ack", "cfg_rdata[31]"]),
                      ("Scan, chain 0", ["scan_in[0]", "scan_out[0]"]),
                      ("Scan, chain 15", ["scan_in[15]", "scan_out[15]"])]


def view_check_rows(path, lef, views):
    text = read_text(path, "view check output")
    verdicts = re.findall(r"^check_views: (PASS|FAIL), (\d+) misses$", text, re.M)
    if len(verdicts) != 1:
        fail(path, f"{len(verdicts)} verdict lines of check_views")
    if verdicts[0][0] != "PASS":
        fail(path, f"the view check ended {verdicts[0][0]} with {verdicts[0][1]} misses")
    for view in views:
        not_older(path, view, "view check output")

    size = re.search(r"^pass\s+LEF size \((\d+), (\d+)\) nm", text, re.M)
    if not size or (int(size[1]), int(size[2])) != lef["size"]:
        fail(path, "the checked LEF size differs from the abstract's")
    count = re.search(r"^pass\s+LEF pins equal the block terminals \((\d+) and", text, re.M)
    if not count or int(count[1]) != len(lef["pins"]):
        fail(path, "the checked LEF pin count differs from the abstract's")

    slack = {}
    for match in re.finditer(r"^(?:pass|MISS)\s+(ss|ff)\s+(setup|hold)\s+(\S+)\s+block\s+(\S+)\s+model\s+(\S+)\s+ps$",
                             text, re.M):
        key = (match[1], match[2], match[3])
        if key in slack:
            fail(path, f"{match[2]} of {match[3]} at {match[1]} is reported twice")
        slack[key] = (number(match[4], path, f"block {match[2]} slack of {match[3]} at {match[1]}"),
                      number(match[5], path, f"model {match[2]} slack of {match[3]} at {match[1]}"))
    clocks = dict(TIMED_PORTS)
    rows = []
    for interface, ports in CHECKED_INTERFACES:
        cells = [f"{interface} ({literal(clocks[ports[0]])})"]
        for corner in ("ss", "ff"):
            for side in ("setup", "hold"):
                gaps = []
                for port in ports:
                    if (corner, side, port) not in slack:
                        fail(path, f"no {side} slack of {port} at {corner}")
                    block, model = slack[(corner, side, port)]
                    gaps.append(model - block)
                cells.append(f"{signed(min(gaps))} to {signed(max(gaps))}")
        rows.append(cells)
    return rows


def scan_rows(chains_path, shift_log_path, lef, final_odb):
    text = read_text(chains_path, "scan chain list")
    lines = text.splitlines()
    if lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        fail(chains_path, "header is not chain, position, clock, instance")
    chains = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(chains_path, f"line {number_of_line} not read")
        chain = chains.setdefault(int(fields[0]), {"clock": fields[2], "positions": []})
        if chain["clock"] != fields[2]:
            fail(chains_path, f"chain {fields[0]} has two clocks")
        chain["positions"].append(int(fields[1]))
    for index, chain in chains.items():
        if sorted(chain["positions"]) != list(range(len(chain["positions"]))):
            fail(chains_path, f"chain {index} has missing or repeated positions")
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in lef["pins"]:
                fail(chains_path, f"chain {index} has no port {port} in the abstract")

    shift_text = read_text(shift_log_path, "scan shift simulation log")
    not_older(shift_log_path, final_odb, "scan shift simulation log")
    verdict = re.findall(r"^scan shift: (PASS|FAIL), (\d+) chains, (\d+) cycles$", shift_text, re.M)
    if len(verdict) != 1:
        fail(shift_log_path, f"{len(verdict)} verdict lines of the scan shift simulation")
    simulated = {}
    for match in re.finditer(r"^scan chain\s+(\d+): length\s+(\d+), .*, (pass|fail)$", shift_text, re.M):
        simulated[int(match[1])] = (int(match[2]), match[3])
    if set(simulated) != set(chains) or int(verdict[0][1]) != len(chains):
        fail(shift_log_path, "the simulated chains differ from the scan chain list")
    for index, chain in chains.items():
        if simulated[index][0] != len(chain["positions"]):
            fail(shift_log_path, f"chain {index} is simulated at length {simulated[index][0]}, "
                                 f"the scan chain list gives {len(chain['positions'])}")

    rows, by_clock = [], {}
    for index in sorted(chains):
        by_clock.setdefault(chains[index]["clock"], []).append(index)
    for clock, members in by_clock.items():
        lengths = Counter(len(chains[index]["positions"]) for index in members)
        if len(lengths) == 1:
            length_text = str(next(iter(lengths)))
        else:
            groups = []
            for length in sorted(lengths, reverse=True):
                same = [str(index) for index in members if len(chains[index]["positions"]) == length]
                groups.append(f"{length} (chains {', '.join(same)})")
            length_text = ", ".join(groups)
        ports = "``scan_in[n]``, ``scan_out[n]``" if len(members) > 1 else \
            f"``scan_in[{members[0]}]``, ``scan_out[{members[0]}]``"
        failed = [index for index in members if simulated[index][1] != "pass"]
        outcome = "pass" if not failed else f"fail on chains {', '.join(map(str, failed))}"
        rows.append([spans(members), literal(clock), length_text, ports, outcome])
    total = sum(len(chain["positions"]) for chain in chains.values())
    rows.append([f"all {len(chains)}", "", f"{total:,}", "", f"{verdict[0][0]} in {int(verdict[0][2]):,} cycles"])
    return rows


def power_rows(report, lef, run):
    total = report.item("power", "total", r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$")
    power = report.figure("power_mw")
    memories = report.figure("macro_power_mw")
    rows = [["Power on the workload",
             f"{fixed(power)} mW at {total[3]} in mode {literal(total[2])}, {fixed(memories)} mW of it in the memories",
             run]]
    for net in sorted(supply_pins(lef), key=lambda name: (name != "VDD", name)):
        drop = report.item("ir", f"drop/{net}", r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV")
        percent = number(drop[1], report.path, f"drop of {net}")
        rows.append([f"Static IR drop, {literal(net)}", f"{percent:.2f}% ({drop[3]} mV)", run])
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the integration datasheet's tables from one build.")
    parser.add_argument("--build", required=True, help="build folder, such as build/vertex_grouper")
    parser.add_argument("--run", required=True, help="run name that the tables carry")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", required=True, help="folder of the include files")
    parser.add_argument("--final", help="final database that the views were written from "
                        "(default BUILD/final/final.odb)")
    parser.add_argument("--clock-report", default=os.path.join(REPOSITORY, "runs", "clock_tree.txt"),
                        help="clock report of the build (the Makefile's CLOCK_REPORT)")
    parser.add_argument("--check-log", help="output of make check-views on the build's views "
                                            "(default: BUILD/views/check_views.log)")
    options = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", options.run):
        parser.error(f"run name {options.run!r} is not a plain name")
    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        parser.error(f"commit {options.commit!r} is not a hexadecimal commit name")

    build = os.path.normpath(options.build)
    design = os.path.basename(build)
    views = os.path.join(build, "views")
    final_odb = options.final or os.path.join(build, "final", "final.odb")
    report_path = os.path.join(os.path.dirname(build), "signoff", design, "report.json")
    check_log = options.check_log or os.path.join(views, "check_views.log")
    run = options.run
    tag = f"run {run} (commit {options.commit})"

    try:
        # Sign-off report of this very database
        report = SignoffReport(report_path)
        if sha256(final_odb) != report.database_hash(final_odb):
            fail(report_path, f"made on another final database than {final_odb}")

        lef_path = os.path.join(views, f"{design}.lef")
        lef = read_lef(lef_path, design)
        model_paths = {view: os.path.join(views, f"{design}_{view}.lib") for view in ("ss", "ss_min", "ff", "ff_min")}
        for path in [lef_path] + list(model_paths.values()):
            not_older(path, final_odb, "view")
        models = {view: Model(path, design) for view, path in model_paths.items()}
        signals = set(signal_pins(lef))
        for model in models.values():
            pins = {name for name in model.pins if name not in supply_pins(lef)}
            if pins != signals:
                missing, extra = sorted(signals - pins), sorted(pins - signals)
                fail(model.path, f"pins differ from the abstract's: missing {missing[:4]}, extra {extra[:4]}")

        sdc_paths = {mode: os.path.join(views, f"{mode}.sdc") for mode in ("func", "shift")}
        func_periods, func_loads = read_sdc(sdc_paths["func"])
        shift_periods, _ = read_sdc(sdc_paths["shift"])
        if "all_outputs" not in func_loads:
            fail(sdc_paths["func"], "no set_load on all outputs")
        output_load = func_loads["all_outputs"]

        clock_report = read_clock_report(options.clock_report)

        tables = {
            "outline.rst": list_table(
                f"Outline, {tag}", [40, 30, 30], ["Item", "Value", "Run"],
                outline_table(lef, lef_path, os.path.join(build, "final", "final.def"), report, run)),
            "pins.rst": list_table(
                f"Signal pins, {tag}", [22, 10, 8, 8, 24, 28],
                ["Pins", "Edge", "Layer", "Count", "Position (um)", "Faces"], pin_rows(lef, lef_path)),
            "clocks.rst": list_table(
                f"Clocks, {tag}", [12, 16, 18, 18, 18, 18],
                ["Clock", "Period", "Insertion in the models at SS, min to max (ps)",
                 "Insertion in the models at FF, min to max (ps)", "Mean insertion at SS, FF (ps)",
                 "Skew at SS, FF (ps)"],
                clock_rows(func_periods, shift_periods, sdc_paths["shift"], models, clock_report,
                           options.clock_report, report)),
            "port_timing.rst": list_table(
                f"Model figures, {tag}", [20, 12, 20, 17, 17, 14],
                ["Port", "Clock", "Arc", "SS (ps)", "FF (ps)", "Run"],
                port_timing_rows(models, output_load, run)),
            "input_capacitance.rst": list_table(
                f"Input pin capacitance in the models, {tag}", [40, 30, 30],
                ["Pins", "SS (fF)", "FF (fF)"], capacitance_rows(models, lef)),
            "model_accuracy.rst": list_table(
                f"Model slack less block slack, views of {tag}", [28, 18, 18, 18, 18],
                ["Interface", "Setup, SS (ps)", "Hold, SS (ps)", "Setup, FF (ps)", "Hold, FF (ps)"],
                view_check_rows(check_log, lef, [lef_path] + list(model_paths.values()))),
            "scan_chains.rst": list_table(
                f"Scan chains, {tag}", [14, 12, 34, 24, 16],
                ["Chains", "Clock", "Length (flip-flops)", "Ports", "Shift simulation"],
                scan_rows(os.path.join(build, "cts", "scan_chains.tsv"),
                          os.path.join(build, "scan_sim", "scan_shift.log"), lef, final_odb)),
            "power.rst": list_table(
                f"Power and static IR drop, sign-off of {tag}", [36, 46, 18], ["Figure", "Value", "Run"],
                power_rows(report, lef, run)),
            "supply_straps.rst": list_table(
                f"Supply straps of the abstract, {tag}", [10, 9, 9, 11, 11, 25, 25],
                ["Net", "Straps", "Layer", "Width (um)", "Pitch (um)", "Left edges in x (um)",
                 "Extent in y (um)"], strap_rows(lef, lef_path)),
        }
    except DatasheetError as error:
        print(f"datasheet: {error}", file=sys.stderr)
        print("datasheet: no table written", file=sys.stderr)
        return 1

    # Every table is ready before any is written, so a failure leaves the old set whole
    os.makedirs(options.out, exist_ok=True)
    banner = f".. Generated by flow/scripts/datasheet.py from {tag}. Not edited by hand.\n\n"
    for name, table in tables.items():
        path = os.path.join(options.out, name)
        with open(path + ".tmp", "w") as handle:
            handle.write(banner + table)
        os.replace(path + ".tmp", path)
        print(f"datasheet: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
