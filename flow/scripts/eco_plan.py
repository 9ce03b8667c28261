# ============================================================================
# eco_plan.py: functional patch of the base layout from the new synthesis
# ============================================================================

"""Plans the cells that give each changed register its new next state.

Both flat netlists are simulated on the same random values of their cut
points: ports, register and clock-gate outputs (matched by instance name) and
memory outputs. The new synthesis's fan-in of each changed register is walked
back from its data pin. A net whose values equal those of a base net stops the
walk, and the base net serves it; every other gate is copied. Each base net so
used is proved equal over its whole support when that has 20 inputs or fewer,
and is otherwise checked again on a second, larger set of values. Cells of the
base that drive nothing once the data pins are moved are listed as dead.

Usage: eco_plan.py BASE.json NEW.json CHANGED_REGISTERS OUT.json
"""

import gzip
import json
import os
import random
import re
import sys

PATTERNS       = 16384
CHECK_PATTERNS = 262144
PROOF_SUPPORT  = 20
TEST_INPUTS    = ("scan_en", "test_mode")
NAME_PREFIX    = os.environ["ECO_NAME_PREFIX"]

# Uniform values hit an equality on a wide bus (a register address, say)
# almost never, so a change behind one reads as no change. Biased patterns
# are four times as many: a quarter uniform, half with ones at 1 in 8 and a
# quarter with zeros at 1 in 8, which hit small constants and their
# complements.
BIASED = {"uniform": False, "biased": True}[os.environ["ECO_PATTERNS"]]
if BIASED:
    PATTERNS *= 4

# With ECO_KEEP_PATHS at 1, a base net that a gate of a changed register's old
# next-state logic reads is taken before any other of equal values. The old
# logic then hands its inputs over with the hold buffers in front of them, and
# those buffers stay in the paths instead of falling dead.
KEEP_PATHS = {"0": False, "1": True}[os.environ["ECO_KEEP_PATHS"]]


# ============================================================================
# Cell functions
# ============================================================================

def read_libraries(paths):
    """Output functions of combinational cells, and state behaviour of flip-flops."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for body in re.split(r"\n\s*cell \(", text)[1:]:
            name = body.split(")", 1)[0].strip('"')
            pins = {}
            for pin in re.split(r"\n\s*pin \(", body)[1:]:
                pin_name = pin.split(")", 1)[0].strip('"')
                head = pin.split("timing", 1)[0]
                direction = re.search(r"direction : (\w+);", head)
                function = re.search(r"\n\s*function : \"([^\"]*)\";", head)
                pins[pin_name] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
            flop = re.search(r"ff \((\w+),(\w+)\) \{(.*?)\}", body, re.S)
            cells[name] = {"pins": pins,
                           "ff": None if not flop else {
                               "state": flop.group(1), "complement": flop.group(2),
                               "next": re.search(r"next_state : \"([^\"]*)\";", flop.group(3)).group(1)},
                           "sequential": bool(flop) or "statetable" in body or "latch (" in body}
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


class Cell:
    def __init__(self, library):
        self.outputs = {}
        self.sequential = library["sequential"]
        for pin, (direction, function) in library["pins"].items():
            if direction == "output" and function and not self.sequential:
                if function.strip() in ("0", "1"):
                    constant = -int(function.strip())
                    self.outputs[pin] = lambda v, constant=constant: constant
                else:
                    self.outputs[pin] = eval("lambda v: " + python_expression(function))
        self.inputs = [pin for pin, (direction, _) in library["pins"].items() if direction == "input"]
        self.flop = library["ff"]
        self.library = library

    def register_outputs(self):
        """Output pins of a flip-flop and whether each is the sampled data's complement."""
        flop = self.flop
        if flop is None:
            return None
        # The state that the data pin gives with the scan enable low
        values = {pin: 0 for pin in self.inputs}
        values["D"] = -1
        state_of_one = eval("lambda v: " + python_expression(flop["next"]))(values) & 1
        outputs = {}
        for pin, (direction, function) in self.library["pins"].items():
            if direction != "output":
                continue
            stored = function == flop["state"]
            if function not in (flop["state"], flop["complement"]):
                return None
            outputs[pin] = stored != bool(state_of_one)
        return outputs


# ============================================================================
# Simulation
# ============================================================================

def cut_value(name, width):
    generator = random.Random(f"{name}/{width}")
    if not BIASED:
        return generator.getrandbits(width)
    uniform, first, second, third = (generator.getrandbits(width) for _ in range(4))
    quarter = width // 4
    uniform_bits = (1 << quarter) - 1
    ones_bits = ((1 << (3 * quarter)) - 1) & ~uniform_bits
    zeros_bits = ((1 << width) - 1) & ~(uniform_bits | ones_bits)
    return ((uniform & uniform_bits) | (first & second & third & ones_bits)
            | ((first | second | third) & zeros_bits))


class Netlist:
    """A flat netlist simulated on values given to its cut points."""

    def __init__(self, data, cells):
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.library = {}
        for master in {cell["master"] for cell in self.cells.values()}:
            if master in cells:
                self.library[master] = Cell(cells[master])
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            outputs = set(data["masters"][master]["outputs"])
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {port["net"]: name for name, port in self.ports.items() if port["direction"] == "INPUT"}

    def cut_points(self):
        """Cut point of each net driven by a port, register, clock gate or memory."""
        points = {}
        for net, name in self.port_of.items():
            points[net] = ("port", name, False)
        for net, (name, pin) in self.driver.items():
            master = self.cells[name]["master"]
            cell = self.library.get(master)
            if cell is None:
                points[net] = ("memory", f"{name}/{pin}", False)
            elif cell.sequential:
                outputs = cell.register_outputs()
                if outputs is None:
                    points[net] = ("gate", f"{name}/{pin}", False)
                else:
                    points[net] = ("register", name, outputs[pin])
        return points

    def simulate(self, width, forced=None):
        mask = (1 << width) - 1
        values = {}
        for net, (kind, name, inverted) in self.cut_points().items():
            if forced and net in forced:
                values[net] = forced[net]
                continue
            if kind == "port" and name in TEST_INPUTS:
                values[net] = 0
                continue
            value = cut_value(f"{kind}:{name}", width)
            values[net] = value ^ mask if inverted else value
        self.evaluate(values, mask)
        return values

    def evaluate(self, values, mask, only=None):
        """Values of every combinational output, the cells taken in data order."""
        names = [name for name in (only if only is not None else self.cells)
                 if self.library.get(self.cells[name]["master"]) is not None
                 and not self.library[self.cells[name]["master"]].sequential]
        for name in self.order(names, values):
            cell = self.cells[name]
            function = self.library[cell["master"]]
            inputs = {pin: values[cell["pins"][pin]] for pin in function.inputs}
            for pin, evaluate in function.outputs.items():
                net = cell["pins"].get(pin)
                if net is not None:
                    values[net] = evaluate(inputs) & mask

    def order(self, names, known):
        """Cells in an order in which each input is known before it is read."""
        chosen = set(names)
        waiting = {}
        users = {}
        ready = []
        for name in names:
            cell = self.cells[name]
            function = self.library[cell["master"]]
            count = 0
            for pin in function.inputs:
                net = cell["pins"].get(pin)
                if net is None:
                    raise SystemExit(f"eco_plan: {name} has an open input {pin}")
                if net in known:
                    continue
                driver = self.driver.get(net)
                if driver is None or driver[0] not in chosen:
                    raise SystemExit(f"eco_plan: net {net} into {name} has no value")
                count += 1
                users.setdefault(driver[0], []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(names):
            raise SystemExit(f"eco_plan: {len(names) - len(ordered)} cells lie on a loop")
        return ordered

    def cone(self, net, points):
        """Cells and cut points in the fan-in of a net."""
        cells = set()
        support = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in points:
                support.add(current)
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_plan: net {current} has no driver")
            name, _ = self.driver[current]
            cells.add(name)
            cell = self.cells[name]
            for pin in self.library[cell["master"]].inputs:
                stack.append(cell["pins"][pin])
        return cells, support


# ============================================================================
# Patch
# ============================================================================

def main():
    base_json, new_json, changed_file, out_json = sys.argv[1:5]
    libraries = read_libraries(os.environ["SS_LIBS"].split())
    base = Netlist(json.load(open(base_json)), libraries)
    new = Netlist(json.load(open(new_json)), libraries)
    # The compare names registers as synthesis wrote them, the database with
    # its bus brackets escaped
    plain = {name.replace("\\", ""): name for name in base.cells}
    changed = [plain.get(line.strip(), line.strip()) for line in open(changed_file) if line.strip()]

    base_points = base.cut_points()
    new_points = new.cut_points()
    base_values = base.simulate(PATTERNS)
    new_values = new.simulate(PATTERNS)
    mask = (1 << PATTERNS) - 1

    # Base nets by their values; constants never stand in for a net
    by_value = {}
    for net, value in base_values.items():
        if value in (0, mask):
            continue
        by_value.setdefault(value, []).append(net)

    def distance(net, place):
        name = base.driver[net][0] if net in base.driver else None
        if name is None:
            return 0
        cell = base.cells[name]
        return abs(cell["x"] - place[0]) + abs(cell["y"] - place[1])

    # Nets that the old logic's gates read, buffers not counted
    old_inputs = set()
    if KEEP_PATHS:
        for name in changed:
            cells, _ = base.cone(base.cells[name]["pins"]["D"], base_points)
            for cell_name in cells:
                cell = base.cells[cell_name]
                if cell["master"].startswith("BUF"):
                    continue
                old_inputs.update(cell["pins"][pin] for pin in base.library[cell["master"]].inputs)

    plan_cells = []
    plan_nets = []
    reused = {}
    made = {}
    data_pins = []
    checks = []

    def source(net, place, register):
        """Base net that carries the new net's values, or a copied cell's output."""
        if net in made:
            return made[net]
        value = new_values[net]
        candidates = by_value.get(value, [])
        if candidates:
            chosen = min(candidates, key=lambda candidate: (candidate not in old_inputs,
                                                            distance(candidate, place), candidate))
            reused[chosen] = net
            made[net] = ("base", chosen)
            return made[net]
        if net in new_points:
            raise SystemExit(f"eco_plan: cut point {new_points[net]} of the new netlist has no base net")
        name, pin = new.driver[net]
        cell = new.cells[name]
        function = new.library[cell["master"]]
        # A synthesis buffer is a wire here
        if cell["master"].startswith("BUF"):
            made[net] = source(cell["pins"][function.inputs[0]], place, register)
            return made[net]
        number = len(plan_cells)
        output = f"{register['prefix']}{NAME_PREFIX}_net_{number}"
        entry = {"name": f"{register['prefix']}{NAME_PREFIX}_{number}", "master": cell["master"],
                 "pins": {}, "output": pin, "from": name}
        plan_cells.append(entry)
        made[net] = ("new", output)
        plan_nets.append(output)
        entry["pins"][pin] = output
        for input_pin in function.inputs:
            entry["pins"][input_pin] = source(cell["pins"][input_pin], place, register)[1]
        return made[net]

    for register_name in changed:
        if register_name not in base.cells or register_name not in new.cells:
            raise SystemExit(f"eco_plan: register {register_name} is missing from a netlist")
        base_cell = base.cells[register_name]
        new_cell = new.cells[register_name]
        prefix = register_name.rsplit("/", 1)[0] + "/" if "/" in register_name else ""
        place = (base_cell["x"], base_cell["y"])
        # The scan twin samples D with the scan enable low
        result = source(new_cell["pins"]["D"], place, {"prefix": prefix})
        if result == ("base", base_cell["pins"]["D"]):
            raise SystemExit(f"eco_plan: {register_name} already has its new next state")
        data_pins.append({"register": register_name, "old": base_cell["pins"]["D"], "new": result[1]})

    # ========================================================================
    # Checks of the base nets that the patch uses
    # ========================================================================

    for base_net, new_net in sorted(reused.items()):
        base_cells, base_support = base.cone(base_net, base_points)
        new_cells, new_support = new.cone(new_net, new_points)
        base_names = {base_points[net][:2] for net in base_support}
        new_names = {new_points[net][:2] for net in new_support}
        if len(base_names | new_names) <= PROOF_SUPPORT:
            how = "proved over its support"
            names = sorted(base_names | new_names)
            width = 1 << len(names)
            columns = []
            for index in range(len(names)):
                block = 1 << index
                column = 0
                for start in range(0, width, 2 * block):
                    column |= ((1 << block) - 1) << (start + block)
                columns.append(column)
            value_of = dict(zip(names, columns))
        else:
            how = f"checked on {CHECK_PATTERNS} more patterns"
            width = CHECK_PATTERNS
            value_of = {name: cut_value("check:" + ":".join(name), width) for name in base_names | new_names}
        full = (1 << width) - 1
        results = []
        for netlist, support, cells, net, points in ((base, base_support, base_cells, base_net, base_points),
                                                    (new, new_support, new_cells, new_net, new_points)):
            values = {}
            for point in support:
                kind, name, inverted = points[point]
                if kind == "port" and name in TEST_INPUTS:
                    values[point] = 0
                else:
                    value = value_of[(kind, name)]
                    values[point] = value ^ full if inverted else value
            netlist.evaluate(values, full, only=sorted(cells))
            results.append(values[net])
        if results[0] != results[1]:
            raise SystemExit(f"eco_plan: base net {base_net} differs from new net {new_net} ({how})")
        checks.append({"base": base_net, "new": new_net, "support": len(base_names | new_names), "how": how})

    # ========================================================================
    # Dead cells of the base
    # ========================================================================

    moved = {pin["register"]: pin for pin in data_pins}
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    port_nets = {port["net"] for port in base.ports.values()}
    for pin in data_pins:
        load_count[pin["old"]] -= 1
    for entry in plan_cells:
        for pin_name, net in entry["pins"].items():
            if pin_name != entry["output"]:
                load_count[net] = load_count.get(net, 0) + 1
    dead = []
    stack = [pin["old"] for pin in data_pins]
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net in port_nets or net not in base.driver:
            continue
        name, _ = base.driver[net]
        cell = base.cells[name]
        function = base.library.get(cell["master"])
        if function is None or function.sequential or name in dead:
            continue
        outputs = [cell["pins"][pin] for pin in function.outputs if pin in cell["pins"]]
        if any(load_count.get(output, 0) > 0 or output in port_nets for output in outputs):
            continue
        dead.append(name)
        for input_pin in function.inputs:
            input_net = cell["pins"][input_pin]
            load_count[input_net] -= 1
            stack.append(input_net)

    plan = {"registers": changed, "cells": plan_cells, "nets": plan_nets, "data_pins": data_pins,
            "dead": sorted(dead), "reused": checks, "moved": sorted(moved)}
    with open(out_json, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)

    # The same plan as Tcl lists for the database session, each name braced
    with open(os.path.splitext(out_json)[0] + ".tcl", "w") as handle:
        handle.write("# Written by eco_plan.py\n")
        handle.write("set plan_cells {\n")
        for entry in plan_cells:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"  {{{{{entry['name']}}} {{{entry['master']}}} {{{pins}}}}}\n")
        handle.write("}\nset plan_nets {\n")
        handle.write("".join(f"  {{{net}}}\n" for net in plan_nets))
        handle.write("}\nset plan_data_pins {\n")
        for pin in data_pins:
            handle.write(f"  {{{{{pin['register']}}} {{{pin['old']}}} {{{pin['new']}}}}}\n")
        handle.write("}\nset plan_dead {\n")
        handle.write("".join(f"  {{{name}}}\n" for name in sorted(dead)))
        handle.write("}\n")

    print(f"eco_plan: {len(changed)} registers, {len(plan_cells)} cells to add, {len(dead)} dead cells, "
          f"{len(checks)} base nets used")
    for entry in plan_cells:
        print(f"  add {entry['name']} {entry['master']} {entry['pins']}")
    for pin in data_pins:
        print(f"  {pin['register']}/D: {pin['old']} -> {pin['new']}")
    for name in sorted(dead):
        print(f"  dead {name} {base.cells[name]['master']}")
    for check in checks:
        print(f"  uses {check['base']} for {check['new']}: support {check['support']}, {check['how']}")


if __name__ == "__main__":
    main()
