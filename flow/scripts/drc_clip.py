# ============================================================================
# drc_clip.py: the flow's DRC deck on clips of two GDS files, compared
# ============================================================================

"""Runs the platform's KLayout DRC deck on clips of the base's GDS and the
ECO'd GDS around each named window, and fails on any marker of a routing
layer (M2 and up, V1 and up) inside a window that the ECO'd clip has and the
base's clip has not.

This is the project's own check, not sign-off's: sign-off's drc draws its
windows by seed and cannot be asked for one. A clip cuts shapes at its edge,
and the deck marks the cut shapes there, so each clip is the window with
BORDER_UM around it, and only markers that touch the window count. A marker
equal in rule and shape in both clips is one the base already has (the deck
marks thousands on stock cells), so only new ones count. New markers of the
cell layers (M1, V0 and below), which cells placed side by side bring, are
listed but not judged here: the ECO changed the routing layers only, and its
new cells stand on legal sites.

Usage: drc_clip.py BASE.gds ECO.gds WINDOWS.txt OUT_DIR [--inject WINDOW]
WINDOWS.txt is eco_windows.py's report (its die line and its windows line).
--inject adds a 10 nm M2 square at WINDOW's centre in the ECO'd clip, a bad
input that the check must fail on.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BORDER_UM = 1.5
DECK      = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")
M2        = (20, 0)

arguments = sys.argv[1:]
inject = None
if "--inject" in arguments:
    at = arguments.index("--inject")
    inject = arguments[at + 1]
    del arguments[at:at + 2]
if len(arguments) != 4:
    sys.exit(__doc__)
base_gds, eco_gds, windows_file, out_dir = arguments
out_dir = os.path.abspath(out_dir)
os.makedirs(out_dir, exist_ok=True)

# ============================================================================
# Windows
# ============================================================================

text = open(windows_file).read()
die = re.search(r"die ([\d.]+) x ([\d.]+) um, (\d+) columns x (\d+) rows", text)
listed = re.search(r"^windows: \d+ (.*)$", text, re.M)
if not die or not listed:
    sys.exit(f"drc_clip: no die or windows line in {windows_file}")
width, height, columns, rows = float(die.group(1)), float(die.group(2)), int(die.group(3)), int(die.group(4))
names = listed.group(1).split()
if inject is not None and inject not in names:
    sys.exit(f"drc_clip: --inject {inject} is not a listed window")


def window_box(name):
    found = re.fullmatch(r"c(\d+)r(\d+)", name)
    if not found:
        sys.exit(f"drc_clip: window name {name} not read")
    column, row = int(found.group(1)), int(found.group(2))
    step_x, step_y = width / columns, height / rows
    return db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)


# ============================================================================
# Clips
# ============================================================================


def clips(gds, label):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_clip: {gds} has {len(tops)} top cells")
    paths = {}
    for name in names:
        box = window_box(name).enlarged(BORDER_UM, BORDER_UM)
        clip = layout.clip(tops[0].cell_index(), box)
        layout.cell(clip).name = f"clip_{name}"
        if label == "eco" and name == inject:
            centre = window_box(name).center()
            layer = layout.layer(*M2)
            layout.cell(clip).shapes(layer).insert(db.DBox(centre.x, centre.y, centre.x + 0.01, centre.y + 0.01))
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        paths[name] = os.path.join(out_dir, f"{label}_{name}.gds")
        layout.write(paths[name], options)
    return paths


def markers(gds, window):
    """Markers of the deck that touch the window, as (rule, shape) pairs."""
    report = gds[:-len(".gds")] + ".lyrdb"
    log = gds[:-len(".gds")] + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={gds}", "-rd",
                                 f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"drc_clip: the deck failed on {gds} (see {log})")
    root = ElementTree.parse(report).getroot()
    # The deck names one rule with blanks; its description starts with the name
    names_of = {}
    for category in root.iter("category"):
        name, description = category.findtext("name"), category.findtext("description")
        if name is not None and description is not None:
            names_of[name.strip("'")] = name.strip("' ") or description.split()[0]
    found = set()
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        rule = names_of.get(category)
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            sys.exit(f"drc_clip: unread marker in {report}")
        numbers = [float(number) for value in values for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if len(numbers) < 2:
            sys.exit(f"drc_clip: marker without coordinates in {report}: {rule} {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if box.overlaps(window) or box.touches(window):
            found.add((rule, " ".join(values)))
    return found


def routing(rule):
    """True for a rule of M2 and up or V1 and up."""
    found = re.match(r"([MV])(\d+)\.", rule)
    return bool(found) and int(found.group(2)) >= (2 if found.group(1) == "M" else 1)


base_paths = clips(base_gds, "base")
eco_paths = clips(eco_gds, "eco")

failed = 0
with open(os.path.join(out_dir, "drc_clip.txt"), "w") as summary:
    summary.write(f"# Generated by flow/scripts/drc_clip.py: {base_gds} against {eco_gds}, "
                  f"border {BORDER_UM} um, deck {os.path.basename(DECK)}\n")
    for name in names:
        window = window_box(name)
        before = markers(base_paths[name], window)
        after = markers(eco_paths[name], window)
        new = sorted(after - before)
        judged = [marker for marker in new if routing(marker[0])]
        line = (f"{name}: {len(before)} markers on the base, {len(after)} on the ECO, {len(before - after)} gone, "
                f"{len(judged)} new on routing layers, {len(new) - len(judged)} new on cell layers")
        print(f"drc_clip: {line}", flush=True)
        summary.write(line + "\n")
        for rule, shape in new:
            summary.write(f"  new {rule} ({'routing' if routing(rule) else 'cell layers, not judged'}): {shape}\n")
        failed += bool(judged)

if failed:
    sys.exit(f"drc_clip: FAIL, new routing-layer markers in {failed} of {len(names)} windows")
print(f"drc_clip: pass, no new routing-layer marker in {len(names)} windows")
