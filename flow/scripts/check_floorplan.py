# ============================================================================
# check_floorplan.py: placed design against the floorplan targets
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hierarchy

# The synthesized netlist sits in the synth folder beside the database's stage
# folder unless it is given after the database
database = sys.argv[1]
netlist = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
    os.path.dirname(os.path.dirname(os.path.abspath(database))), "synth", "synth.v")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
site = block.getRows()[0].getSite()

misses = []


def check(passed, what):
    print(f"{'pass' if passed else 'MISS'}  {what}")
    if not passed:
        misses.append(what)


def um(value):
    return value / dbu


def edges(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def netlist_cells(path):
    """Leaf cells of the synthesized netlist under one instance path."""
    children = {}
    module = None
    with open(netlist) as handle:
        for line in handle:
            found = hierarchy.MODULE.match(line)
            if found:
                module = hierarchy.plain(found.group(1))
                children[module] = []
            elif line.strip().startswith("endmodule"):
                module = None
            elif module:
                found = hierarchy.INSTANCE.match(line)
                if found:
                    children[module].append((hierarchy.plain(found.group(1)), hierarchy.plain(found.group(2))))

    module = os.environ["DESIGN"]
    for name in path.split("/"):
        module = next((kind for kind, child in children.get(module, []) if child == name), None)
    leaves = set()
    pending = [(path + "/", module)] if module else []
    while pending:
        prefix, module = pending.pop()
        for kind, name in children[module]:
            if kind in children:
                pending.append((prefix + name + "/", kind))
            else:
                leaves.add(prefix + name)
    return leaves


def centre_in(inst, area):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return area[0] < x < area[2] and area[1] < y < area[3]


macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[inst.getName().replace("\\", "").split("/")[0]] = inst
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# ============================================================================
# Outline and utilization
# ============================================================================

aspect = float(os.environ["CORE_ASPECT"])
core_aspect = core.dx() / core.dy()
die_aspect = die.dx() / die.dy()
check(abs(core_aspect / aspect - 1) < 0.01, f"core aspect {core_aspect:.3f}, target {aspect:.0f}:1")
check(abs(die_aspect / aspect - 1) < 0.01, f"die aspect {die_aspect:.3f}, target {aspect:.0f}:1")

target = float(os.environ["CORE_UTILIZATION"])
start = odb.dbDoubleProperty_find(block, "starting_utilization")
check(start is not None and abs(start.getValue() - target) <= 1.0,
      f"starting utilization {start.getValue() if start else float('nan'):.1f}%, target {target:.0f}%")

core_area = um(core.dx()) * um(core.dy())
area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in block.getInsts()
           if i.getMaster().getType() != "CORE_SPACER")
print(f"      placed utilization {100 * area / core_area:.1f}% of {core_area:.0f} um2, fill left out")


# ============================================================================
# Threshold mix
# ============================================================================

logic = [i for i in block.getInsts()
         if not i.getMaster().isBlock() and i.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
slvt = [i for i in logic if i.getMaster().getName().endswith("_SL")]
slvt_share = 100 * len(slvt) / len(logic)
check(slvt_share <= float(os.environ["SLVT_SHARE_MAX"]),
      f"SLVT {len(slvt)} of {len(logic)} cells, {slvt_share:.1f}%")


# ============================================================================
# Macros: orientation, edges and pin channels
# ============================================================================

expected = ["track_buffer_a0", "track_buffer_a1", "track_buffer_b0", "track_buffer_b1",
            "edge_bank_0", "edge_bank_1", "edge_bank_2", "edge_bank_3", "vertex_sum_z", "vertex_sum_t"]
check(sorted(macros) == sorted(expected), f"{len(macros)} macros, named {' '.join(sorted(macros))}")

edge_gap = int(0.05 * dbu)
channel = int(5.0 * dbu)
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    south = box.yMin() == core.yMin()
    north = core.yMax() - box.yMax() <= edge_gap
    check(status in ("FIRM", "LOCKED"), f"{name} fixed ({status})")
    check(orient in ("R0", "MY"), f"{name} orientation {orient}, pins on a long side")
    if name.startswith("edge_bank"):
        check(south, f"{name} flush with the south edge")
    else:
        check(south or north, f"{name} flush with the north or south edge")

    # The pin side faces a channel free of other macros
    if orient == "R0":
        lane = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
    else:
        lane = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
    blocked = [other for other, o in macros.items() if other != name and overlaps(edges(o.getBBox()), lane)]
    check(not blocked and core.xMin() <= lane[0] and lane[2] <= core.xMax(),
          f"{name} pins face a 5 um channel")

# Edge banks stand back to back in pairs, less than a site apart
site_width = site.getWidth()
for west, east in (("edge_bank_0", "edge_bank_1"), ("edge_bank_2", "edge_bank_3")):
    if west in macros and east in macros:
        a, b = macros[west], macros[east]
        gap = b.getBBox().xMin() - a.getBBox().xMax()
        check(a.getOrient() == "R0" and b.getOrient() == "MY" and 0 <= gap < site_width,
              f"{west} and {east} back to back, R0 and MY")


# ============================================================================
# Keep-outs
# ============================================================================

# Cells sit on the site grid only once legalised; before that, the global
# placer may leave a cell's centre inside a keep-out, which legalisation clears
row_height = site.getHeight()
legal = all((c.getBBox().yMin() - core.yMin()) % row_height == 0 for c in cells if c.isPlaced())
if not legal:
    print("      keep-out cells are judged on a legalised database; this one is not legalised")

halo = int(1.0 * dbu) - 1
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    rows.append((x, y, x + row.getSiteCount() * site_width, y + row_height))
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    keep_out = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    crossing = [row for row in rows if overlaps(row, keep_out)]
    intruders = [c.getName() for c in cells if c.isPlaced() and centre_in(c, keep_out)]
    check(not crossing, f"{name} has a 1 um keep-out with no rows ({len(crossing)} rows cross it)")
    if legal:
        check(not intruders, f"{name} keep-out holds no cell centre ({len(intruders)} found)")


# ============================================================================
# Label file region
# ============================================================================

region = block.findRegion("label_file")
path = odb.dbStringProperty_find(block, "label_file_path")
check(region is not None and path is not None, "label file region recorded")
if region is not None and path is not None:
    boxes = region.getBoundaries()
    box = boxes[0]
    length = box.xMax() - box.xMin()
    share = 100 * length / core.dx()
    check(region.getRegionType() == "EXCLUSIVE" and len(boxes) == 1, "label region is one exclusive box")
    check(box.yMin() == core.yMin() and box.yMax() == core.yMax(), "label region spans the full core height")
    check(share <= float(os.environ["LABEL_SHARE_MAX"]),
          f"label region {um(length):.2f} um, {share:.1f}% of the core length")
    group = block.findGroup("label_file")
    region_insts = group.getInsts() if group else []
    members = set(inst.getName() for inst in region_insts)

    # Label file cells come from the synthesized netlist. Buffers that the
    # tree builder adds on the entry clocks carry the label file's name but
    # stand where the tree needs them, so a match by name would count them.
    synthesized = netlist_cells(path.getValue()) if os.path.isfile(netlist) else set()
    check(synthesized, f"{len(synthesized)} label file cells in {netlist}")
    label_cells = [c for c in cells if c.getName().replace("\\", "") in synthesized]
    outside = [c.getName() for c in label_cells if c.getName() not in members or (c.isPlaced() and not (
        box.xMin() <= (c.getBBox().xMin() + c.getBBox().xMax()) // 2 <= box.xMax()))]
    check(label_cells and not outside,
          f"{len(label_cells)} synthesized label file cells all in the region ({len(outside)} outside:"
          f" {' '.join(outside[:3])})")
    print(f"      {len(synthesized) - len(label_cells)} synthesized label file cells no longer in the database")
    prefix = path.getValue() + "/"
    added = [c for c in cells if c.getName().replace("\\", "").startswith(prefix)
             and c.getName().replace("\\", "") not in synthesized]
    print(f"      {len(added)} cells added under the label file's name,"
          f" {sum(1 for c in added if c.getName() not in members)} of them outside the region")
    strays = [n for n in region_insts if n.isPlaced() and not (
        box.xMin() <= (n.getBBox().xMin() + n.getBBox().xMax()) // 2 <= box.xMax())]
    check(not strays, f"region cells placed inside it ({len(strays)} centres outside)")
    region_area = um(length) * um(box.yMax() - box.yMin())
    filled = sum(um(n.getMaster().getWidth()) * um(n.getMaster().getHeight()) for n in region_insts)
    print(f"      label region density {100 * filled / region_area:.1f}%")

    # Lanes east of the region, in a band a tenth of the core long
    band = (box.xMax(), box.xMax() + core.dx() // 10)
    for lane in range(4):
        lane_prefix = f"group/gen_lane[{lane}].u_lane/"
        xs = sorted((c.getBBox().xMin() + c.getBBox().xMax()) // 2 for c in cells
                    if c.getName().replace("\\", "").startswith(lane_prefix))
        median = xs[len(xs) // 2] if xs else -1
        outside = sum(1 for x in xs if not band[0] <= x <= band[1])
        check(xs and band[0] <= median <= band[1],
              f"lane {lane}: median at {um(median):.1f} um, band {um(band[0]):.1f} to {um(band[1]):.1f} um,"
              f" {outside} of {len(xs)} cells outside it")


# ============================================================================
# Pins by interface edge
# ============================================================================

def edge_of(pin_box):
    if pin_box.yMax() == die.yMax():
        return "north"
    if pin_box.yMin() == die.yMin():
        return "south"
    if pin_box.xMin() == die.xMin():
        return "west"
    if pin_box.xMax() == die.xMax():
        return "east"
    return "inside"


sides = [(("track_", "clk", "rst_n"), "north"), (("result_",), "south"),
         (("cfg_", "test_mode", "scan_"), "west")]
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((s for prefixes, s in sides if name.startswith(prefixes)), None)
    pins = bterm.getBPins()
    if not pins or side is None or edge_of(pins[0].getBoxes()[0]) != side:
        wrong.append(name)
check(not wrong, f"signal pins on their interface edges ({len(wrong)} wrong: {' '.join(wrong[:5])})")

clock = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
clock_x = (clock.xMin() + clock.xMax()) // 2
middle = (core.xMin() + core.xMax()) // 2
under = [n for n, i in macros.items() if i.getBBox().xMin() <= clock_x <= i.getBBox().xMax()]
check(abs(clock_x - middle) <= dbu, f"clk at {um(clock_x):.2f} um, middle of the north edge {um(middle):.2f} um")
check(not under, "no macro below the clk pin")


# ============================================================================
# Routing layers
# ============================================================================

check(os.environ["MIN_SIGNAL_LAYER"] == "M2" and os.environ["MAX_SIGNAL_LAYER"] == "M7",
      f"signal layers {os.environ['MIN_SIGNAL_LAYER']} to {os.environ['MAX_SIGNAL_LAYER']}")
power_layers = os.environ["POWER_LAYERS"].split()
check(power_layers == ["M8", "M9"], f"power-only layers {' '.join(power_layers)}")

signal_levels = (tech.getDB().getTech().findLayer(os.environ["MIN_SIGNAL_LAYER"]).getRoutingLevel(),
                 tech.getDB().getTech().findLayer(os.environ["MAX_SIGNAL_LAYER"]).getRoutingLevel())
high = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            level = shape.getTechLayer().getRoutingLevel()
            if not signal_levels[0] <= level <= signal_levels[1]:
                high.append(bterm.getName())
check(not high, f"signal pins on M2 to M7 ({len(high)} outside)")

foreign = []
straps = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else None
            if layer in power_layers and net.getSigType() not in ("POWER", "GROUND"):
                foreign.append(net.getName())
            if layer in power_layers:
                straps.add((net.getName(), layer))
check(not foreign, "M8 and M9 carry power only")
check(straps == {(n, l) for n in ("VDD", "VSS") for l in power_layers}, "VDD and VSS straps on M8 and M9")

for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    layers = set()
    if bterm is not None:
        for pin in bterm.getBPins():
            layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
    check(layers == {"M9"}, f"{name} block pins on M9 ({' '.join(sorted(layers)) or 'none'})")

# Leaves without tearing down the database's box objects, which the
# bindings cannot free and would report one by one
if misses:
    print(f"check_floorplan: {len(misses)} misses", flush=True)
    os._exit(1)
print("check_floorplan: every target met", flush=True)
os._exit(0)
