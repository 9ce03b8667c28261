# ============================================================================
# scan_stitch.py: stitch the scan chains by location
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hierarchy

source, target, netlist, chain_file = sys.argv[1:5]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Chains of each clock, numbered as the scan ports
CHAINS = {"clk": list(range(15)), "cfg_clk": [15]}

# Synchroniser stages, as the RTL names them
SYNCHRONISER = "sync_cell"
FIRST_STAGE = "first_stage"
SECOND_STAGE = "second_stage"

failures = []


def fail(message):
    print(f"scan_stitch: {message}")
    failures.append(message)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_centre(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Scan flip-flops and their clocks
# ============================================================================

# A clock reaches a flip-flop from its port through buffers, inverters and
# clock gates only; anything else is a fault of the netlist.
def clock_root(net):
    while True:
        source_iterm = driver(net)
        if source_iterm is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if len(ports) == 1 else None
        cell = source_iterm.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return None


scan_master = os.environ["SCAN_CELL"]
paths = hierarchy.instance_modules(netlist, os.environ["DESIGN"])
reset_synchronisers = hierarchy.paths_of(paths, "reset_sync")

flops = []
domain = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == scan_master:
        root = clock_root(inst.findITerm("CLK").getNet())
        if root not in CHAINS:
            fail(f"{inst.getName()} is clocked from {root}, which has no chain")
            continue
        flops.append(inst)
        domain[inst.getName()] = root
    elif master.startswith(("DFF", "SDF", "DHL", "DLL")):
        if not hierarchy.under(inst.getName(), reset_synchronisers):
            fail(f"{inst.getName()} is a {master} outside the reset synchronisers")

# Every scan enable, flip-flops and clock gates alike, comes from scan_en
scan_enable_nets = set()
pending = [block.findBTerm("scan_en").getNet()]
while pending:
    net = pending.pop()
    scan_enable_nets.add(net.getName())
    for iterm in net.getITerms():
        cell = iterm.getInst()
        if iterm.isInputSignal() and cell.getMaster().getName().startswith("BUF"):
            pending.append(cell.findITerm("Y").getNet())
for inst in block.getInsts():
    if inst.getMaster().getName() == scan_master or inst.getMaster().getName().startswith("ICG"):
        net = inst.findITerm("SE").getNet()
        if net is None or net.getName() not in scan_enable_nets:
            fail(f"{inst.getName()}/SE is not driven from scan_en")


# ============================================================================
# Units: a synchroniser's stages stay together, first stage ahead
# ============================================================================

# The first stage must feed its second stage and nothing else, so its scan
# output goes only to the second stage's scan input.
by_name = {inst.getName(): inst for inst in flops}
paired = set()
units = []
for path in hierarchy.paths_of(paths, SYNCHRONISER):
    if hierarchy.under(path, reset_synchronisers):
        continue
    stages = [name for name in by_name if name.replace("\\", "").startswith(path + "/")]
    first = [name for name in stages if name.replace("\\", "").startswith(f"{path}/{FIRST_STAGE}")]
    second = [name for name in stages if name.replace("\\", "").startswith(f"{path}/{SECOND_STAGE}")]
    if len(first) != 1 or len(second) != 1 or len(stages) != 2:
        fail(f"synchroniser {path} has stages {sorted(stages)}")
        continue
    first, second = by_name[first[0]], by_name[second[0]]
    if domain[first.getName()] != domain[second.getName()]:
        fail(f"synchroniser {path} has its stages on two clocks")
        continue
    units.append({"flops": [first, second], "at": centre(first), "clock": domain[first.getName()]})
    paired.update({first.getName(), second.getName()})

for inst in flops:
    if inst.getName() not in paired:
        units.append({"flops": [inst], "at": centre(inst), "clock": domain[inst.getName()]})


# ============================================================================
# Chain order
# ============================================================================

def lanes_order(chain_units, start, end):
    """Two lanes along the longer side of the units' box: out along one, back along the other."""
    xs = [unit["at"][0] for unit in chain_units]
    ys = [unit["at"][1] for unit in chain_units]
    along = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    across = 1 - along
    ranked = sorted(chain_units, key=lambda unit: (unit["at"][across], unit["at"][along]))
    half = len(ranked) // 2
    lanes = [ranked[:half], ranked[half:]]

    best = None
    for first, second in ((0, 1), (1, 0)):
        for outward in (False, True):
            out_lane = sorted(lanes[first], key=lambda unit: unit["at"][along], reverse=outward)
            back_lane = sorted(lanes[second], key=lambda unit: unit["at"][along], reverse=not outward)
            order = out_lane + back_lane
            cost = distance(start, order[0]["at"]) + distance(order[-1]["at"], end)
            if best is None or cost < best[0]:
                best = (cost, order)
    return best[1]


chains = {}
for clock, numbers in CHAINS.items():
    clock_units = sorted((unit for unit in units if unit["clock"] == clock),
                         key=lambda unit: (unit["at"][1], unit["at"][0]))
    total = sum(len(unit["flops"]) for unit in clock_units)

    # Bands of equal flip-flop count, lowest band on the lowest chain number
    bands = [[] for _ in numbers]
    band = 0
    count = 0
    for unit in clock_units:
        while band < len(numbers) - 1 and count >= round((band + 1) * total / len(numbers)):
            band += 1
        bands[band].append(unit)
        count += len(unit["flops"])

    for number, band_units in zip(numbers, bands):
        if not band_units:
            fail(f"chain {number} on {clock} has no flip-flops")
            continue
        start = port_centre(f"scan_in[{number}]")
        end = port_centre(f"scan_out[{number}]")
        order = lanes_order(band_units, start, end)
        chains[number] = (clock, [inst for unit in order for inst in unit["flops"]])


# ============================================================================
# Connections
# ============================================================================

def output_net(inst):
    return inst.findITerm("QN").getNet()


for number, (clock, chain) in sorted(chains.items()):
    scan_in = block.findBTerm(f"scan_in[{number}]")
    scan_out = block.findBTerm(f"scan_out[{number}]")

    # Scan inputs along the chain
    previous = scan_in.getNet()
    for inst in chain:
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = output_net(inst)

    # The RTL ties each scan output low until now
    tied = scan_out.getNet()
    for iterm in list(tied.getITerms()):
        cell = iterm.getInst()
        if not cell.getMaster().getName().startswith("TIE"):
            fail(f"scan_out[{number}] is driven by {cell.getName()}, not a tie cell")
            continue
        odb.dbInst_destroy(cell)
    scan_out.disconnect()
    if not tied.getITerms() and not tied.getBTerms():
        odb.dbNet_destroy(tied)
    scan_out.connect(previous)


# ============================================================================
# Checks: walk each chain from its port
# ============================================================================

first_stages = {unit["flops"][0].getName(): unit["flops"][1].getName()
                for unit in units if len(unit["flops"]) == 2}
seen = set()
for number, (clock, chain) in sorted(chains.items()):
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    walked = []
    while True:
        loads = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            break
        walked.append(loads[0].getName())
        net = output_net(loads[0])
    if [inst.getName() for inst in chain] != walked:
        fail(f"chain {number} walks {len(walked)} flip-flops, {len(chain)} stitched")
    if [bterm.getName() for bterm in net.getBTerms()] != [f"scan_out[{number}]"]:
        fail(f"chain {number} does not end on scan_out[{number}]")
    for position, name in enumerate(walked):
        if domain[name] != clock:
            fail(f"chain {number} on {clock} holds {name} on {domain[name]}")
        if name in first_stages:
            if position + 1 == len(walked) or walked[position + 1] != first_stages[name]:
                fail(f"chain {number} leaves synchroniser first stage {name}")
    seen.update(walked)

if len(seen) != len(flops):
    fail(f"{len(seen)} of {len(flops)} scan flip-flops are on a chain")


# ============================================================================
# Report
# ============================================================================

with open(chain_file, "w") as handle:
    handle.write("chain\tposition\tclock\tinstance\n")
    for number, (clock, chain) in sorted(chains.items()):
        for position, inst in enumerate(chain):
            handle.write(f"{number}\t{position}\t{clock}\t{inst.getName()}\n")

for number, (clock, chain) in sorted(chains.items()):
    points = ([port_centre(f"scan_in[{number}]")] + [centre(inst) for inst in chain]
              + [port_centre(f"scan_out[{number}]")])
    length = sum(distance(a, b) for a, b in zip(points, points[1:]))
    print(f"scan_stitch: chain {number:2d} on {clock:7s} {len(chain):4d} flip-flops, "
          f"{length:7.0f} um of stitching")
print(f"scan_stitch: {len(seen)} flip-flops in {len(chains)} chains, "
      f"{len(first_stages)} synchronisers kept whole")

if failures:
    sys.exit(f"scan_stitch: {len(failures)} faults, database not written")

design.writeDb(target)
