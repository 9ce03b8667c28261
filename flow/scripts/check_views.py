# ============================================================================
# check_views.py: hand-off views against the final database
# ============================================================================

import math
import os
import re
import subprocess
import sys
import tempfile

import odb
from openroad import Tech

design = os.environ["DESIGN"]
views = sys.argv[1]
final_odb = sys.argv[2]
tolerance_ps = float(os.environ.get("VIEWS_TOLERANCE_PS", "5"))
pair_pitch_um = float(os.environ.get("VIEWS_PAIR_PITCH_UM", "302.4"))
halo_um = float(os.environ.get("VIEWS_HALO_UM", "2.16"))
threads = os.environ.get("OMP_NUM_THREADS", "1")

misses = []


def check(ok, text):
    print(("pass  " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)
    return ok


def nm(value):
    return int(round(float(value) * 1000))


# ============================================================================
# Files
# ============================================================================

files = {
    "gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v",
    "lib_ss": f"{design}_ss.lib", "lib_ss_min": f"{design}_ss_min.lib",
    "lib_ff": f"{design}_ff.lib", "lib_ff_min": f"{design}_ff_min.lib",
    "spef_ss": f"{design}_ss.spef", "spef_ff": f"{design}_ff.spef",
    "sdc_func": "func.sdc", "sdc_shift": "shift.sdc",
}
paths = {key: os.path.join(views, name) for key, name in files.items()}
for key, path in paths.items():
    check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{files[key]} present")
if misses:
    print(f"check_views: FAIL, {len(misses)} misses")
    sys.exit(1)

# ============================================================================
# LEF abstract
# ============================================================================

lef_header = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE)\b")


def read_lef(path):
    macro, size, pins, obstructions = None, None, {}, {}
    pin, shapes, layer = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
            shapes = pins[pin]["shapes"]
        elif key in ("DIRECTION", "USE") and pin:
            pins[pin][key.lower()] = words[1]
        elif key in ("PORT", "SHAPE"):
            continue
        elif key == "OBS":
            pin = None
            shapes = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(nm(word) for word in words[1:5])
            if shapes is not None:
                shapes.add((layer,) + rect)
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif key == "END":
            if len(words) > 1 and words[1] == pin:
                pin, shapes = None, None
        elif not lef_header.match(line.strip()):
            check(False, f"{os.path.basename(path)} line {number} parsed: {line.strip()}")
    return macro, size, pins, obstructions


macro, size, lef_pins, obstructions = read_lef(paths["lef"])

db = odb.dbDatabase.create()
odb.read_db(db, final_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() * 1000 // dbu, die.dy() * 1000 // dbu

uses = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "SIGNAL"}
terminals = {}
for term in block.getBTerms():
    shapes = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.add((box.getTechLayer().getName(),
                        (box.xMin() - die.xMin()) * 1000 // dbu, (box.yMin() - die.yMin()) * 1000 // dbu,
                        (box.xMax() - die.xMin()) * 1000 // dbu, (box.yMax() - die.yMin()) * 1000 // dbu))
    terminals[term.getName()] = {"direction": term.getIoType(), "use": uses.get(term.getSigType(), "?"),
                                 "shapes": shapes}

check(macro == design, f"LEF macro {macro} is {design}")
check(size == (width, height), f"LEF size {size} nm equals the die {width} x {height} nm")
check(set(lef_pins) == set(terminals),
      f"LEF pins equal the block terminals ({len(lef_pins)} and {len(terminals)}; "
      f"only in LEF: {sorted(set(lef_pins) - set(terminals))[:5]}, "
      f"only in database: {sorted(set(terminals) - set(lef_pins))[:5]})")


def edge_of(rect):
    _, x1, y1, x2, y2 = rect
    found = [edge for edge, on in (("north", y2 == height), ("south", y1 == 0),
                                   ("west", x1 == 0), ("east", x2 == width)) if on]
    return found[0] if len(found) == 1 else None


interface_edges = [(("track_", "clk", "rst_n"), "north"), (("result_",), "south"),
                   (("cfg_", "test_mode", "scan_"), "west")]

wrong = []
for name in sorted(set(lef_pins) & set(terminals)):
    pin, term = lef_pins[name], terminals[name]
    if pin["direction"] != term["direction"] or pin["use"] != term["use"]:
        wrong.append(f"{name} {pin['direction']} {pin['use']} against {term['direction']} {term['use']}")
    if pin["shapes"] != term["shapes"]:
        wrong.append(f"{name} shapes {sorted(pin['shapes'])[:2]} against {sorted(term['shapes'])[:2]}")
    if term["use"] != "SIGNAL":
        if any(shape[0] != "M9" for shape in pin["shapes"]):
            wrong.append(f"{name} supply shape off M9")
        continue
    if len(pin["shapes"]) != 1:
        wrong.append(f"{name} has {len(pin['shapes'])} shapes")
        continue
    edge = edge_of(next(iter(pin["shapes"])))
    expected = next((side for prefixes, side in interface_edges if name.startswith(prefixes)), None)
    if edge is None or edge != expected:
        wrong.append(f"{name} on {edge} edge, floorplan gives {expected}")
check(not wrong, f"every LEF pin on its terminal's edge, layer and place ({len(wrong)} wrong: {wrong[:4]})")

supplies = {name: len(pin["shapes"]) for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
check(sorted(supplies) == ["VDD", "VSS"] and all(supplies.values()),
      f"supply pins on M9: {supplies}")

outline = (0, 0, width, height)
unblocked = [layer for layer in (f"M{level}" for level in range(1, 10))
             if outline not in obstructions.get(layer, [])]
check(not unblocked, f"obstructions over the whole outline on M1 to M9 (open: {unblocked})")

# ============================================================================
# Liberty pins against the netlist's ports
# ============================================================================

liberty_line = [
    ("open", re.compile(r'^\s*(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{\s*$')),
    ("close", re.compile(r"^\s*\}\s*$")),
    ("simple", re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;\s*$")),
    ("complex", re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;?\s*$")),
]


def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        for kind, pattern in liberty_line:
            match = pattern.match(line)
            if match:
                break
        else:
            check(False, f"{os.path.basename(path)} line {number} parsed: {line.strip()}")
            continue
        if kind == "open":
            group = {"kind": match[1], "name": match[2], "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind == "close":
            stack.pop()
        else:
            stack[-1]["attributes"][match[1]] = match[2].strip('"')
    check(len(stack) == 1, f"{os.path.basename(path)} groups closed")
    return root


def liberty_pins(root):
    library = root["groups"][0]
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    pins = {}
    for cell in cells:
        if cell["name"] != design:
            continue
        for group in cell["groups"]:
            direction = group["attributes"].get("direction")
            if group["kind"] == "pin":
                pins[group["name"]] = direction
            elif group["kind"] == "bus":
                bus = types[group["attributes"]["bus_type"]]
                low, high = sorted((int(bus["bit_from"]), int(bus["bit_to"])))
                for bit in range(low, high + 1):
                    pins[f"{group['name']}[{bit}]"] = direction
    return library, pins


def netlist_ports(path):
    text = open(path).read()
    body = text[text.index(f"module {design} "):]
    body = body[:body.index("endmodule")]
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if bits:
            high, low = sorted(int(bit) for bit in bits.split(":"))[::-1]
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


ports = netlist_ports(paths["netlist"])
check(len(ports) == len(terminals) - 2, f"netlist has {len(ports)} ports, the database {len(terminals) - 2} signal terminals")
nominal = {"ss": ("0.63", "100"), "ff": ("0.77", "0")}
for view in ("ss", "ss_min", "ff", "ff_min"):
    corner = view[:2]
    library, pins = liberty_pins(read_liberty(paths[f"lib_{view}"]))
    check(library["name"] == f"{design}_{view}", f"{view} library named {library['name']}")
    voltage = library["attributes"].get("nom_voltage")
    temperature = library["attributes"].get("nom_temperature")
    check(float(voltage) == float(nominal[corner][0]) and float(temperature) == float(nominal[corner][1]),
          f"{view} library at {voltage} V, {temperature} C")
    supplies = {name for name, term in terminals.items() if term["use"] != "SIGNAL"}
    check(supplies <= set(pins), f"{view} Liberty lists the supplies {sorted(supplies)}")
    signals = {name: direction for name, direction in pins.items() if name not in supplies}
    differ = sorted(set(signals.items()) ^ set(ports.items()))
    check(not differ, f"{view} Liberty pins equal the netlist's ports ({len(signals)}; differing: {differ[:4]})")

# ============================================================================
# Port timing of the models against the block with its parasitics
# ============================================================================

# One input and one output of each interface, and both ends of the cfg_clk chain
timed_ports = ["track_valid", "track_data[95]", "track_ready", "result_ready", "result_data[0]",
               "cfg_req", "cfg_wdata[0]", "cfg_ack", "cfg_rdata[31]",
               "scan_in[0]", "scan_out[0]", "scan_in[15]", "scan_out[15]"]
scratch = tempfile.mkdtemp(prefix="check_views_")
wrapper = os.path.join(scratch, "views_top.v")
with open(wrapper, "w") as out:
    names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    widths = {}
    for port in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        if match:
            widths[match[1]] = max(widths.get(match[1], 0), int(match[2]) + 1)
    out.write(f"module views_top ({', '.join(names)});\n")
    for name in names:
        direction = ports.get(name) or ports[f"{name}[0]"]
        out.write(f"  {direction} {f'[{widths[name] - 1}:0] ' if name in widths else ''}{name};\n")
    out.write(f"  {design} block ({', '.join(f'.{name}({name})' for name in names)});\n")
    out.write("endmodule\n")

timing_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_timing.tcl")


def slacks(corner, mode):
    libs = os.environ[f"{corner.upper()}_LIBS"].split() + os.environ["MACRO_LIBS"].split()
    env = dict(os.environ, CHECK_MODE=mode, CHECK_LIBS=" ".join(libs), CHECK_PORTS=" ".join(timed_ports),
               FINAL_ODB=final_odb, CHECK_SPEF=paths[f"spef_{corner}"], CHECK_MODEL=paths[f"lib_{corner}"],
               CHECK_MIN_MODEL=paths[f"lib_{corner}_min"],
               CHECK_WRAPPER=wrapper, CHECK_TOP="views_top")
    if mode == "block":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, timing_script]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", threads, timing_script]
    log = os.path.join(scratch, f"{mode}_{corner}.log")
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    found = {}
    for line in open(log):
        words = line.split()
        if len(words) == 4 and words[0] == "slack":
            found[(words[1], words[2])] = words[3]
    check(status == 0, f"{mode} timing session at {corner} ran ({log})")
    return found


for corner in ("ss", "ff"):
    block_slack = slacks(corner, "block")
    model_slack = slacks(corner, "model")
    for port in timed_ports:
        for side in ("max", "min"):
            block_value = block_slack.get((port, side), "none")
            model_value = model_slack.get((port, side), "none")
            try:
                gap = abs(float(block_value) - float(model_value))
                close = math.isfinite(gap) and gap <= tolerance_ps
            except ValueError:
                close = False
            label = "setup" if side == "max" else "hold"
            check(close, f"{corner} {label:5} {port:15} block {block_value:>10} model {model_value:>10} ps")

# ============================================================================
# Two instances side by side, as the chip places them
# ============================================================================

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["CELL_LEFS"].split()[0])
tech.readLef(paths["lef"])
chip_db = tech.getDB()
master = chip_db.findMaster(design)
check(master is not None and master.isBlock(), f"{design} read from the LEF as a block")
site = next(site for lib in chip_db.getLibs() for site in lib.getSites() if site.getName() == os.environ["SITE"])
chip_dbu = chip_db.getTech().getDbUnitsPerMicron()


def dbu_of(value_um):
    return int(round(value_um * chip_dbu))


def rect_of(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


chip = odb.dbChip_create(chip_db, chip_db.getTech())
pair = odb.dbBlock_create(chip, "views_pair")
margin = dbu_of(21.6)
pitch = dbu_of(pair_pitch_um)
pair_die = odb.Rect(0, 0, 2 * margin + pitch + master.getWidth(), 2 * margin + master.getHeight())
pair.setDieArea(pair_die)
instances = []
for index in range(2):
    inst = odb.dbInst_create(pair, master, f"{design}_{index}")
    inst.setOrient("R0")
    inst.setLocation(margin + index * pitch, margin)
    inst.setPlacementStatus("FIRM")
    instances.append(inst)

boxes = [rect_of(inst.getBBox()) for inst in instances]
inside = all(pair_die.xMin() <= box.xMin() and box.xMax() <= pair_die.xMax()
             and pair_die.yMin() <= box.yMin() and box.yMax() <= pair_die.yMax() for box in boxes)
check(inside, "both instances inside the die")
halo = dbu_of(halo_um)
first, second = boxes
channel = second.xMin() - first.xMax()
apart = (first.xMax() + halo <= second.xMin() - halo or second.xMax() + halo <= first.xMin() - halo
         or first.yMax() + halo <= second.yMin() - halo or second.yMax() + halo <= first.yMin() - halo)
check(apart, f"no overlap with {halo_um} um halos: channel {channel / chip_dbu} um")
on_sites = all(inst.getLocation()[0] % site.getWidth() == 0 and inst.getLocation()[1] % site.getHeight() == 0
               for inst in instances)
check(on_sites, f"origins on the {site.getName()} site grid")

tracks = {}
for line in open(os.environ["TRACKS_TCL"]):
    words = line.split()
    if len(words) == 10 and words[0] == "make_tracks":
        options = dict(zip(words[2::2], (float(word) for word in words[3::2])))
        tracks.setdefault(words[1], []).append(options)


def on_track(layer, x, y):
    vertical = chip_db.getTech().findLayer(layer).getDirection() == "VERTICAL"
    position, axis = (x, "x") if vertical else (y, "y")
    for grid in tracks.get(layer, []):
        offset, step = dbu_of(grid[f"-{axis}_offset"]), dbu_of(grid[f"-{axis}_pitch"])
        if (position - offset) % step == 0:
            return True
    return False


# Both instances stand in R0, so a pin lies at its master position plus the origin
off_track = []
for inst in instances:
    origin_x, origin_y = inst.getLocation()
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                x = origin_x + (box.xMin() + box.xMax()) // 2
                y = origin_y + (box.yMin() + box.yMax()) // 2
                if not on_track(box.getTechLayer().getName(), x, y):
                    off_track.append(f"{inst.getName()}/{mterm.getName()}")
check(not off_track, f"every signal pin of both instances on a routing track ({len(off_track)} off: {off_track[:3]})")

straps = sorted(box.xMin() for mterm in master.getMTerms() if mterm.getName() == "VDD"
                for mpin in mterm.getMPins() for box in mpin.getGeometry())
strap_pitch = min(b - a for a, b in zip(straps, straps[1:])) if len(straps) > 1 else 0
check(strap_pitch > 0 and pitch % strap_pitch == 0,
      f"instance pitch {pair_pitch_um} um a multiple of the M9 strap pitch {strap_pitch / chip_dbu} um")

print(f"check_views: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
sys.exit(1 if misses else 0)
