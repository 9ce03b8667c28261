# ============================================================================
# function_eco_route.py: detailed route of the functional ECO's nets alone
# ============================================================================

"""Routes the nets that the patch touched and holds every other wire.

The router reworks routed nets beside the ones it routes, clock trunks too,
and on this block it goes over the whole die. Routed signal nets are
therefore made special for the route, with their wires copied into special
shapes that the router keeps as they are, and made plain nets again after;
their own wires are detached meanwhile and attached again after.

The router's checks leave special shapes out of some rules: held so, the
nets beside the new wires gave 21 corner-spacing markers once every net was
plain again (run FE11, pass 1), and the router's checker, run with the nets
held, saw none of them. After each pass the router's own checker therefore
runs over the touched nets' area with every net plain. Each marker that the
base did not have sends its nets of the ECO into the next pass, routed
again, and its other nets are held from then on as plain nets, each with a
copy of its wire whose first path is FIXED: the router neither rips such a
net up nor leaves it out of its checks. The original wire is attached again
after the route, and a copy that the router changed stops the step. No net
that the patch did not touch is routed. Each route and each check runs in a
session of its own, since a second route in one session left the touched
nets unrouted.

Usage: function_eco_route.py PATCH.odb TOUCHED_NETS STAGE_DIR
runs the steps below, each in an OpenROAD session of its own, until a check
finds no new marker, for at most PASSES passes, and copies the last pass to
STAGE_DIR/route.odb:
       function_eco_route.py check (base | N) IN.odb TOUCHED_NETS STAGE_DIR
       function_eco_route.py route N IN.odb TOUCHED_NETS STAGE_DIR
check base reads the patched database and writes markers_base.txt; route N
reads pass N-1's database (the patched one for pass 1) and the markers of
check N-1, and writes pass_N.odb, routed_N.txt (its nets) and beside_N.txt
(the nets held fixed); check N writes markers_N.txt, the markers
that the base did not have (empty when clean).
"""

import os
import re
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

MARGIN_UM = 2.0
SLOTS     = 16
PASSES    = 8

# ============================================================================
# Steps
# ============================================================================

if len(sys.argv) == 4:
    patch, touched_file, stage = sys.argv[1:4]
    threads = os.environ.get("OMP_NUM_THREADS", "1")

    def step(*arguments):
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, "-python",
                   os.path.abspath(__file__), *arguments, touched_file, stage]
        print("function_eco_route: " + " ".join(arguments[:2]), flush=True)
        if subprocess.run(command).returncode != 0:
            sys.exit(f"function_eco_route: step {' '.join(arguments[:2])} failed")

    step("check", "base", patch)
    source = patch
    for number in range(1, PASSES + 1):
        step("route", str(number), source)
        source = os.path.join(stage, f"pass_{number}.odb")
        step("check", str(number), source)
        if os.path.getsize(os.path.join(stage, f"markers_{number}.txt")) == 0:
            shutil.copyfile(source, os.path.join(stage, "route.odb"))
            print(f"function_eco_route: clean after pass {number}")
            sys.exit(0)
    sys.exit(f"function_eco_route: checker markers left after {PASSES} passes")

mode, label, source, touched_file, stage = sys.argv[1:6]
if mode not in ("check", "route") or (mode == "route" and not label.isdigit()):
    sys.exit(f"function_eco_route: {mode} {label} is not a step")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
margin = int(MARGIN_UM * block.getDbUnitsPerMicron())

touched = {line.strip() for line in open(touched_file) if line.strip()}


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape


# ============================================================================
# Markers of the router's checker
# ============================================================================

# The touched nets' guides and a margin bound the area that is checked. With
# ECO_CHECK_TILE_UM at 0 that is one box; otherwise it is the tiles of that
# size which a guide and its margin reach, joined along each row of tiles.
# Release 1.6's nets run across most of the die, and the checker over their
# one box grew past 45 GB on this machine, where 48 GB are free.
boxes = [guide.getBox() for name in sorted(touched) if block.findNet(name) is not None
         for guide in block.findNet(name).getGuides()]
if not boxes:
    sys.exit("function_eco_route: the touched nets have no guides")
tile = int(float(os.environ["ECO_CHECK_TILE_UM"]) * block.getDbUnitsPerMicron())
if tile == 0:
    areas = [(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
              max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)]
else:
    tiles = set()
    for box in boxes:
        for row in range(max(0, box.yMin() - margin) // tile, (box.yMax() + margin) // tile + 1):
            for column in range(max(0, box.xMin() - margin) // tile, (box.xMax() + margin) // tile + 1):
                tiles.add((row, column))
    areas = []
    for row, column in sorted(tiles):
        if areas and areas[-1][1] == row * tile and areas[-1][2] == column * tile:
            areas[-1] = (areas[-1][0], row * tile, (column + 1) * tile, (row + 1) * tile)
        else:
            areas.append((column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))


def markers(label):
    """Markers as (type, nets, box), from drt::check_drc over the area."""
    found = set()
    text = ""
    for index, area in enumerate(areas):
        report = os.path.join(stage, f"check_{label}.rpt" if len(areas) == 1 else f"check_{label}_{index}.rpt")
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report}")
        if not os.path.exists(report):
            sys.exit(f"function_eco_route: the checker wrote no report ({report})")
        text += open(report).read()
    for entry in text.split("violation type: ")[1:]:
        kind = entry.split("\n", 1)[0].strip()
        sources = re.search(r"srcs: (.*)", entry)
        box = re.search(r"bbox = (.*) on Layer (\S+)", entry)
        if not sources or not box:
            sys.exit(f"function_eco_route: unread marker in {report}: {entry[:200]}")
        nets = tuple(sorted(source[len("net:"):].replace("\\", "") for source in sources.group(1).split()
                            if source.startswith("net:")))
        found.add((kind, nets, box.group(1) + " " + box.group(2)))
    return found


def read_markers(name):
    found = set()
    for line in open(os.path.join(stage, name)):
        kind, nets, box = line.rstrip("\n").split("\t")
        found.add((kind, tuple(nets.split()), box))
    return found


def write_markers(name, found):
    with open(os.path.join(stage, name), "w") as handle:
        handle.write("".join(f"{kind}\t{' '.join(nets)}\t{box}\n" for kind, nets, box in sorted(found)))


if mode == "check":
    found = markers(label)
    if label == "base":
        write_markers("markers_base.txt", found)
        print(f"function_eco_route: check base, {len(found)} markers of the base in the touched nets' area"
              f" ({len(areas)} boxes)")
    else:
        new = found - read_markers("markers_base.txt")
        write_markers(f"markers_{label}.txt", new)
        print(f"function_eco_route: check {label}, {len(new)} markers that the base did not have")
    sys.exit(0)

number = int(label)

# ============================================================================
# Nets of this pass
# ============================================================================

# Names in the checker's report have no escapes
plain = {net.getName().replace("\\", ""): net for net in block.getNets()}

if number == 1:
    reroute = set(touched)
    beside = set()
else:
    # A marker's nets of the ECO are routed again, and its other nets are held
    # fixed from then on, so that the router sees them whole
    beside = set(open(os.path.join(stage, f"beside_{number - 1}.txt")).read().split()) if number > 2 else set()
    reroute = set()
    for kind, nets, box in read_markers(f"markers_{number - 1}.txt"):
        names = []
        for name in nets:
            net = plain.get(name)
            if net is None:
                sys.exit(f"function_eco_route: marker net {name} not found")
            names.append(net.getName())
        ours = [name for name in names if name in touched]
        if not ours:
            sys.exit(f"function_eco_route: a marker of pass {number - 1} names no net of the ECO: {kind} {nets}")
        reroute.update(ours)
        beside.update(name for name in names if name not in touched)
    # In name order: the database keeps the order in which wires are destroyed
    for name in sorted(reroute):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
with open(os.path.join(stage, f"routed_{number}.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(reroute)))
with open(os.path.join(stage, f"beside_{number}.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(beside)))

# ============================================================================
# Held wires
# ============================================================================


def hold(net):
    """Copies the net's wire into special shapes and detaches the wire."""
    wire = net.getWire()
    net.setSpecial()
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        box = shape.shape
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
        else:
            odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # The router reads the guides of special nets too, and stops on them. It
    # also rewrites the wires of every net it reads and drops those of special
    # nets.
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
               guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    odb.dbWire.detach(wire)
    return (net, wire, guides)


def release(entry):
    net, wire, guides = entry
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    if net.getWire() is not None:
        sys.exit(f"function_eco_route: the router gave held net {net.getName()} a wire")
    odb.dbWire.attach(wire, net)
    for layer, via_layer, box, congested, jumper, connected in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)


def wire_shapes(wire):
    found = []
    for shape in shapes(wire):
        box = shape.shape
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            found.append((via.getName(), shape.point.getX(), shape.point.getY()))
        else:
            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def fix(net):
    """Gives the net a copy of its wire whose first path is a FIXED point.

    The router takes a net as fixed from its wire's first path, so the copy
    is that one point on the wire's first point, followed by the whole wire;
    its shapes are the wire's. The original wire is detached meanwhile."""
    original = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(original)
    if decoder.next() != odb.dbWireDecoder.PATH:
        return None
    layer = decoder.getLayer()
    if decoder.next() != odb.dbWireDecoder.POINT:
        return None
    point = decoder.getPoint()
    before = wire_shapes(original)
    odb.dbWire.detach(original)
    copy = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(copy)
    encoder.newPath(layer, "FIXED")
    encoder.addPoint(point[0], point[1])
    encoder.end()
    copy.append(original)
    if wire_shapes(copy) != before:
        sys.exit(f"function_eco_route: the fixed copy of {net.getName()} differs from its wire")
    return (net, original, before)


def unfix(entry):
    """Attaches the original wire again; True if the router changed the copy."""
    net, original, before = entry
    copy = net.getWire()
    changed = copy is None or wire_shapes(copy) != before
    if copy is not None:
        odb.dbWire_destroy(copy)
    odb.dbWire.attach(original, net)
    return changed


held = []
fixed = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in reroute:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    entry = fix(net) if net.getName() in beside else None
    if entry is not None:
        fixed.append(entry)
    else:
        held.append(hold(net))
print(f"function_eco_route: pass {number} holds {len(fixed)} wires fixed and {len(held)} special "
      f"({len(beside) - len(fixed)} of the nets to fix have a wire that does not start with a path's point, "
      f"and are special), routes {len(reroute)} nets", flush=True)

# ============================================================================
# Pin access
# ============================================================================

# The new cells have no pin access, and the router's writer stops on a block
# whose cells mix computed and missing access (a segmentation fault in
# dbITerm::setAccessPoint). Every cell's access is therefore cleared, and the
# router computes it again; no shape changes.
masters = {}
for inst in block.getInsts():
    if inst.getPinAccessIdx() >= SLOTS:
        sys.exit(f"function_eco_route: {inst.getName()} has pin access slot {inst.getPinAccessIdx()}")
    masters[inst.getMaster().getName()] = inst.getMaster()
    inst.setPinAccessIdx(-1)
for master in masters.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for slot in range(SLOTS):
                mpin.clearPinAccess(slot)
for point in block.getAccessPoints():
    odb.dbAccessPoint_destroy(point)

# ============================================================================
# Route
# ============================================================================

report = os.path.join(stage, f"drc_{number}.rpt")
design.evalTclString(
    f"detailed_route -output_drc {report} -drc_report_iter_step 4 "
    f"-droute_end_iter {os.environ['ROUTE_ITERATIONS']} -verbose 1")
violations = design.evalTclString("drt::detailed_route_num_drvs")
if not violations.isdigit():
    sys.exit(f"function_eco_route: the router gave no violation count ({violations})")
violations = int(violations)

for entry in held:
    release(entry)
changed = [entry[0].getName() for entry in fixed if unfix(entry)]

# ============================================================================
# Checks
# ============================================================================

# Every signal net with two or more pins must have its wire
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]

design.evalTclString(f"check_antennas -report_file {os.path.join(stage, f'antenna_{number}.rpt')}")
antennas = design.evalTclString("ant::antenna_violation_count")
if not antennas.isdigit():
    sys.exit(f"function_eco_route: the antenna check gave no count ({antennas})")
antennas = int(antennas)
design.evalTclString("global_connect")

print(f"function_eco_route: pass {number}, {len(fixed)} wires held fixed and {len(held)} special, "
      f"{len(reroute)} nets routed; {violations} router violations, "
      f"{antennas} antenna violations, {len(unrouted)} nets without a wire")
if changed:
    sys.exit(f"function_eco_route: the router changed {len(changed)} fixed wires, {changed[:5]}")
# The router also counts the base's own markers among fixed wires, which it
# cannot mend, so its count is reported and the check after the pass judges
if antennas or unrouted:
    sys.exit(f"function_eco_route: route not clean ({antennas} antenna violations, unrouted {unrouted[:5]})")

design.writeDb(os.path.join(stage, f"pass_{number}.odb"))
