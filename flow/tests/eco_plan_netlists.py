# ============================================================================
# eco_plan_netlists.py: small base and new netlists for the ECO plan's test
# ============================================================================

"""Writes base.json and new.json, in the form of eco_netlist.py, to a folder.

Register r samples read & y in the base. In the new netlist it samples
read & (match ? x : y), where match is a 16-bit address compare with zero
that the base already has for register other. The base's path from port y
to r's logic runs through hold buffer hold_y.

Usage: eco_plan_netlists.py FOLDER
"""

import json
import os
import sys

folder = sys.argv[1]
CELL = "_ASAP7_75t_L"
MASTERS = {
    "NOR4xp25": ["Y"], "AND4x1": ["Y"], "AND2x2": ["Y"], "AO22x1": ["Y"],
    "INVx1": ["Y"], "BUFx2": ["Y"], "DFFHQNx1": ["QN"],
}


def netlist(cells):
    ports = {f"addr[{bit}]": {"direction": "INPUT", "net": f"addr[{bit}]"} for bit in range(16)}
    for name in ("read", "x", "y", "w", "clk"):
        ports[name] = {"direction": "INPUT", "net": name}
    for name in ("r_q", "other_q"):
        ports[name] = {"direction": "OUTPUT", "net": name}
    data = {"cells": {}, "masters": {}, "ports": ports}
    for index, (name, master, pins) in enumerate(cells):
        data["cells"][name] = {"master": master + CELL, "pins": pins, "x": 1000 * index, "y": 0, "placed": True}
        data["masters"][master + CELL] = {"block": False, "outputs": MASTERS[master]}
    return data


# The address compare and register other, in both netlists
common = [(f"nor_{group}", "NOR4xp25", {"A": f"addr[{4 * group}]", "B": f"addr[{4 * group + 1}]",
                                        "C": f"addr[{4 * group + 2}]", "D": f"addr[{4 * group + 3}]",
                                        "Y": f"zero_{group}"}) for group in range(4)]
common += [
    ("match_and", "AND4x1", {"A": "zero_0", "B": "zero_1", "C": "zero_2", "D": "zero_3", "Y": "match"}),
    ("other_and", "AND2x2", {"A": "match", "B": "w", "Y": "other_d"}),
    ("other", "DFFHQNx1", {"CLK": "clk", "D": "other_d", "QN": "other_q"}),
]

base = common + [
    ("hold_y", "BUFx2", {"A": "y", "Y": "y_held"}),
    ("r_and", "AND2x2", {"A": "read", "B": "y_held", "Y": "r_d"}),
    ("r", "DFFHQNx1", {"CLK": "clk", "D": "r_d", "QN": "r_q"}),
]

new = common + [
    ("match_inv", "INVx1", {"A": "match", "Y": "match_n"}),
    ("r_select", "AO22x1", {"A1": "match", "A2": "x", "B1": "match_n", "B2": "y", "Y": "r_data"}),
    ("r_and", "AND2x2", {"A": "read", "B": "r_data", "Y": "r_d"}),
    ("r", "DFFHQNx1", {"CLK": "clk", "D": "r_d", "QN": "r_q"}),
]

os.makedirs(folder, exist_ok=True)
for name, cells in (("base", base), ("new", new)):
    with open(os.path.join(folder, f"{name}.json"), "w") as handle:
        json.dump(netlist(cells), handle, indent=0, sort_keys=True)
