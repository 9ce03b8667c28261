# ============================================================================
# scan_swap.py: swap flip-flops for scan flip-flops
# ============================================================================

import os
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

scan_master = db.findMaster(os.environ["SCAN_CELL"])
inverter_master = db.findMaster("INVx1_ASAP7_75t_L")
scan_enable = block.findBTerm("scan_en").getNet()

# Reset synchronisers stay out of the chains
paths = hierarchy.instance_modules(netlist, os.environ["DESIGN"])
reset_synchronisers = hierarchy.paths_of(paths, "reset_sync")


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


def create_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


swapped = 0
inverted = 0
kept = []
registers = ("DFFH", "DFFL", "DFFASR", "DHL", "DLL")
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(registers)]

for flop in flops:
    master = flop.getMaster().getName()
    name = flop.getName()

    if hierarchy.under(name, reset_synchronisers):
        kept.append(name)
        continue
    if not master.startswith(("DFFHQNx", "DFFHQx")):
        sys.exit(f"scan_swap: {name} is a {master}, which has no scan twin")

    data = pin_net(flop, "D")
    clock = pin_net(flop, "CLK")
    output = pin_net(flop, "QN")
    true_output = pin_net(flop, "Q")

    flop.rename(name + "_plain")
    scan = odb.dbInst_create(block, scan_master, name)

    # A flop with Q gets an inverter after QN
    if true_output is not None:
        output = create_net(name + "_qn")
        inverter = odb.dbInst_create(block, inverter_master, name + "_q")
        inverter.findITerm("A").connect(output)
        inverter.findITerm("Y").connect(true_output)
        inverted += 1
    if output is None:
        output = create_net(name + "_qn")

    scan.findITerm("D").connect(data)
    scan.findITerm("CLK").connect(clock)
    scan.findITerm("QN").connect(output)
    scan.findITerm("SE").connect(scan_enable)

    # Until the chains are stitched, each flop shifts its own state
    scan.findITerm("SI").connect(output)

    odb.dbInst_destroy(flop)
    swapped += 1

print(f"scan_swap: {swapped} flip-flops swapped to {scan_master.getName()}, {inverted} with an inverter")
print(f"scan_swap: {len(kept)} reset synchroniser flip-flops kept")
for name in kept:
    print(f"  kept {name}")

design.writeDb(target)
