# ============================================================================
# floorplan.py: outline, macros, label region and pins
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hierarchy

source, target, netlist = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap(microns, grid):
    return math.floor(microns / grid + 1e-9) * grid


# ============================================================================
# Outline from the measured area
# ============================================================================

site = None
for library in db.getLibs():
    site = site or library.findSite(os.environ["SITE"])
row_height = to_um(site.getHeight())
site_width = to_um(site.getWidth())

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(to_um(i.getMaster().getWidth()) * to_um(i.getMaster().getHeight()) for i in cells)
macro_area = sum(to_um(i.getMaster().getWidth()) * to_um(i.getMaster().getHeight()) for i in macros)

utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["CORE_ASPECT"])

# The height steps by a row pair, and the margins keep the die at the core's
# aspect. The south margin of 2.16 um, a multiple of the row (0.27) and of
# the M4 pitch (0.048), keeps south macros' pins on the M4 tracks.
height = round(math.sqrt((cell_area + macro_area) / utilization / aspect) / (2 * row_height)) * 2 * row_height
length = aspect * height
margin_y = 2.16
margin_x = aspect * margin_y
core_x0 = margin_x
core_y0 = margin_y
core_x1 = core_x0 + length
core_y1 = core_y0 + height
die_x = length + 2 * margin_x
die_y = height + 2 * margin_y

design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']}"
    f" -die_area {{0 0 {die_x:.3f} {die_y:.3f}}}"
    f" -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

# Recorded for the floorplan check
odb.dbDoubleProperty_create(block, "starting_utilization", 100 * (cell_area + macro_area) / (length * height))

print(f"floorplan: cells {len(cells)}, {cell_area:.1f} um2; macros {len(macros)}, {macro_area:.1f} um2")
print(f"floorplan: core {length:.2f} x {height:.2f} um, die {die_x:.2f} x {die_y:.2f} um")
print(f"floorplan: utilization {100 * (cell_area + macro_area) / (length * height):.1f}%")


# ============================================================================
# Bands along the length, west to east
# ============================================================================

def band_x(share):
    return core_x0 + share * length


label_start = 0.06
lanes_share = 0.10
edge_band = (0.41, 0.76)
output_band = (0.76, 1.00)
channel = math.ceil(5.0 / site_width) * site_width


# ============================================================================
# Macros
# ============================================================================

def macro_named(name):
    found = [m for m in macros if name in m.getName().replace("\\", "").split("/")]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros under {name}")
    return found[0]


placed = []


def place(name, x, y, orient):
    inst = macro_named(name)
    width = to_um(inst.getMaster().getWidth())
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    placed.append((name, box, orient))
    print(f"floorplan: {name:16s} {orient:3s} at ({to_um(box.xMin()):7.2f}, {to_um(box.yMin()):6.2f})"
          f" size {width:.2f} x {to_um(box.getDY()):.2f}")
    return inst


def height_of(name):
    return to_um(macro_named(name).getMaster().getHeight())


def width_of(name):
    """Width rounded up to whole sites, so that neighbours never overlap."""
    return math.ceil(to_um(macro_named(name).getMaster().getWidth()) / site_width - 1e-9) * site_width


def north_y(name):
    return snap(core_y1 - height_of(name) - core_y0, 0.048) + core_y0


# Edge banks: back-to-back pairs on the south edge, pins outwards into three
# channels, with the middle channel under the clock pin
bank_width = width_of("edge_bank_0")
group_width = 4 * bank_width + 3 * channel
group_x = core_x0 + length / 2 - 1.5 * channel - 2 * bank_width
group_x = min(max(group_x, band_x(edge_band[0])), band_x(edge_band[1]) - group_width)
x = snap(group_x + channel - core_x0, site_width) + core_x0
for name, orient in (("edge_bank_0", "R0"), ("edge_bank_1", "MY")):
    place(name, x, core_y0, orient)
    x += bank_width
x += channel
for name, orient in (("edge_bank_2", "R0"), ("edge_bank_3", "MY")):
    place(name, x, core_y0, orient)
    x += bank_width

# Track buffers: one column per side, pins west towards the loader
buffer_width = width_of("track_buffer_a0")
x = snap(band_x(output_band[0]) + channel - core_x0, site_width) + core_x0
for north, south in (("track_buffer_a0", "track_buffer_a1"), ("track_buffer_b0", "track_buffer_b1")):
    place(north, x, north_y(north), "R0")
    place(south, x, core_y0, "R0")
    x += buffer_width + channel

# Accumulators: at the east edge, pins west towards the dividers
sum_width = width_of("vertex_sum_z")
x = snap(core_x1 - sum_width - core_x0, site_width) + core_x0
place("vertex_sum_z", x, north_y("vertex_sum_z"), "R0")
place("vertex_sum_t", x, core_y0, "R0")

# ============================================================================
# Label file region
# ============================================================================

paths = hierarchy.instance_modules(netlist, os.environ["DESIGN"])
label_paths = hierarchy.paths_of(paths, os.environ["LABEL_MODULE"])
if len(label_paths) != 1:
    sys.exit(f"floorplan: {len(label_paths)} instances of {os.environ['LABEL_MODULE']}")
label_cells = [i for i in cells if hierarchy.under(i.getName(), label_paths)]
label_area = sum(to_um(i.getMaster().getWidth()) * to_um(i.getMaster().getHeight()) for i in label_cells)

# Sized for 50% fill, never longer than the specification's share. Sized for
# 65%, the region reached 74% after repair and detailed routing stalled in it.
label_fill = 0.50
label_max = float(os.environ["LABEL_SHARE_MAX"]) / 100 * length
label_length = snap(min(label_max, label_area / label_fill / height), site_width)
label_x0 = snap(band_x(label_start) - core_x0, site_width) + core_x0
label_x1 = label_x0 + label_length

region = odb.dbRegion_create(block, "label_file")
region.setRegionType("EXCLUSIVE")
odb.dbBox_create(region, to_dbu(label_x0), to_dbu(core_y0), to_dbu(label_x1), to_dbu(core_y1))
label_group = odb.dbGroup_create(region, "label_file")
for inst in label_cells:
    label_group.addInst(inst)
odb.dbStringProperty_create(block, "label_file_path", label_paths[0])

print(f"floorplan: label file {label_paths[0]}, {len(label_cells)} cells, {label_area:.1f} um2")
print(f"floorplan: label region x {label_x0:.2f} to {label_x1:.2f} um,"
      f" {100 * label_length / length:.1f}% of the length, {100 * label_area / (label_length * height):.1f}% full")
print(f"floorplan: lanes alongside, x {label_x1:.2f} to {label_x1 + lanes_share * length:.2f} um")


# ============================================================================
# Pins by interface edge
# ============================================================================

def bit_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


ports = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=bit_order)


def spread(names, low, high, edge, layer, gap=(0.0, 0.0)):
    """Places pins evenly from low to high on one edge in bus order, around a gap."""
    gap_width = gap[1] - gap[0]
    pitch = (high - low - gap_width) / len(names)
    for index, name in enumerate(names):
        position = low + (index + 0.5) * pitch
        if position >= gap[0]:
            position += gap_width
        place_pin(name, position, edge, layer)


def place_pin(name, position, edge, layer):
    width = 0.024
    depth = 0.24
    if edge == "north":
        x, y, size = position, die_y, (width, depth)
    elif edge == "south":
        x, y, size = position, 0.0, (width, depth)
    else:
        x, y, size = 0.0, position, (depth, width)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


def interface(prefixes):
    return [p for p in ports if p.startswith(prefixes)]


middle = core_x0 + length / 2
design.evalTclString("suppress_message PPL 70")

# Core clock and reset at the middle of the north edge
place_pin("clk", middle, "north", "M5")
place_pin("rst_n", middle + 1.0, "north", "M5")

# Track input over the edge finder, north
spread(interface(("track_",)), band_x(edge_band[0]), band_x(edge_band[1]), "north", "M5",
       gap=(middle - 2.0, middle + 3.0))

# Results over the output band, south
spread(interface(("result_",)), band_x(output_band[0]), core_x1, "south", "M5")

# Register port, test and the register clock, west
west = ["cfg_clk", "cfg_rst_n"] + [p for p in interface(("cfg_",)) if p not in ("cfg_clk", "cfg_rst_n")]
west += interface(("test_mode", "scan_"))
spread(west, core_y0, core_y1, "west", "M4")

unplaced = [p for p in ports if not block.findBTerm(p).getBPins()]
if unplaced:
    sys.exit(f"floorplan: no edge for {' '.join(unplaced)}")

for name, box, orient in placed:
    if box.xMin() < to_dbu(middle) < box.xMax():
        sys.exit(f"floorplan: {name} lies under the clock pin")

design.writeDb(target)
