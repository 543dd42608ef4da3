#!/usr/bin/env python3
# ============================================================================
# compare_placed.py : revision's floorplan against the base's, database to database
# ============================================================================
#
# Usage: scripts/compare_placed.py BASE_DATABASE REVISION_DATABASE

import math
import os
import sys
from collections import Counter
from pathlib import Path

# Plain Python has no odb module, so the script starts itself again inside OpenROAD.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-python", "-exit", __file__, *sys.argv[1:]])

M7_TRACK_PITCH_UM = 0.064
M7_TRACK_OFFSET_UM = 0.016
GROUPS = 6
GROUP_TRACKS = 195
SUPPLY = ("POWER", "GROUND")
SHOWN = 5
ODB_HEADER = b"EHTABDAN"

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
    if not passed:
        failures.append(name)


def finish():
    print(f"{len(failures)} failed" if failures else "databases agree")
    sys.exit(1 if failures else 0)


def shown(items):
    items = list(items)
    text = ", ".join(str(item) for item in items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: compare_placed.py BASE_DATABASE REVISION_DATABASE")


def read(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        return None, "no such file or an empty one"
    # OpenROAD aborts on a file that is not a database, so its header is looked at first.
    with open(path, "rb") as stream:
        if stream.read(len(ODB_HEADER)) != ODB_HEADER:
            return None, "not an OpenROAD database"
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        return None, f"read_db failed: {error}"
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return None, "no block in it"
    return db, ""


databases = {}
for label, path in zip(("base", "revision"), sys.argv[1:]):
    db, problem = read(path)
    check(f"{label} database read", db is not None, problem or path)
    databases[label] = db
if failures:
    finish()

base = databases["base"].getChip().getBlock()
revision = databases["revision"].getChip().getBlock()
dbu = base.getDbUnitsPerMicron()


def um(value):
    return f"{value / dbu:.3f}"


def box_text(box):
    return "(" + " ".join(um(value) for value in box) + ")"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

check("database units", revision.getDbUnitsPerMicron() == dbu,
      f"{dbu} and {revision.getDbUnitsPerMicron()} per um")
for name, getter in (("die area", "getDieArea"), ("core area", "getCoreArea")):
    a, b = rect(getattr(base, getter)()), rect(getattr(revision, getter)())
    check(name, a == b, box_text(a) if a == b else f"{box_text(a)} in the base, {box_text(b)} here")


def rows(block):
    return Counter((row.getSite().getName(), *row.getOrigin(), row.getOrient(), row.getDirection(),
                    row.getSiteCount(), row.getSpacing()) for row in block.getRows())


base_rows, revision_rows = rows(base), rows(revision)
check("rows", base_rows == revision_rows,
      f"{sum(base_rows.values())} rows" if base_rows == revision_rows
      else f"{sum((base_rows - revision_rows).values())} base rows missing, "
           f"{sum((revision_rows - base_rows).values())} rows added")


def tracks(block):
    return {grid.getTechLayer().getName(): (tuple(grid.getGridX()), tuple(grid.getGridY()))
            for grid in block.getTrackGrids()}


base_tracks, revision_tracks = tracks(base), tracks(revision)
differing = sorted(set(base_tracks) ^ set(revision_tracks)
                   | {layer for layer in base_tracks if revision_tracks.get(layer) != base_tracks[layer]})
check("tracks", not differing, f"{len(base_tracks)} layers" if not differing else f"differ on {shown(differing)}")


def blockages(block):
    return sorted((*rect(blockage.getBBox()), blockage.isSoft(), blockage.getMaxDensity())
                  for blockage in block.getBlockages())


base_blockages, revision_blockages = blockages(base), blockages(revision)
check("placement blockages", base_blockages == revision_blockages,
      f"{len(base_blockages)} blockages" if base_blockages == revision_blockages
      else f"{len(base_blockages)} in the base, {len(revision_blockages)} here, "
           f"first differing {shown(box_text(b[:4]) for b in set(base_blockages) ^ set(revision_blockages))}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def pins(block):
    found = {}
    for term in block.getBTerms():
        boxes = [(box.getTechLayer().getName(), rect(box)) for pin in term.getBPins() for box in pin.getBoxes()]
        found[term.getName()] = sorted(boxes)
    return found


base_pins, revision_pins = pins(base), pins(revision)
missing = sorted(set(base_pins) - set(revision_pins))
added = sorted(set(revision_pins) - set(base_pins))
check("pin names", not missing and not added,
      f"{len(base_pins)} pins" if not missing and not added
      else f"missing {shown(missing)}; added {shown(added)}")

moved = [name for name in sorted(set(base_pins) & set(revision_pins)) if base_pins[name] != revision_pins[name]]
details = [f"{name} {revision_pins[name][0][0] if revision_pins[name] else 'unplaced'} "
           f"{box_text(revision_pins[name][0][1]) if revision_pins[name] else ''} "
           f"(base {base_pins[name][0][0] if base_pins[name] else 'unplaced'} "
           f"{box_text(base_pins[name][0][1]) if base_pins[name] else ''})" for name in moved]
check("pin shapes and layers", not moved, shown(details) if moved else "every shape equal")


# Each pin belongs to the die edge nearest its first shape. Along an edge, pins are ordered
# west to east or south to north.
def edges(block, found):
    die = rect(block.getDieArea())
    ordered = {"west": [], "east": [], "south": [], "north": []}
    for name, boxes in found.items():
        if not boxes:
            continue
        x0, y0, x1, y1 = boxes[0][1]
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distance, key=distance.get)
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        ordered[side].append((along, name))
    return {side: [name for _, name in sorted(pins_on)] for side, pins_on in ordered.items()}


base_edges, revision_edges = edges(base, base_pins), edges(revision, revision_pins)
for side in ("west", "east", "south", "north"):
    a, b = base_edges[side], revision_edges[side]
    first = next((index for index, (x, y) in enumerate(zip(a, b)) if x != y), None)
    if a == b:
        detail = f"{len(a)} pins"
    elif first is None:
        detail = f"{len(a)} pins in the base, {len(b)} here"
    else:
        detail = f"position {first + 1} holds {b[first]}, {a[first]} in the base"
    check(f"pin order on the {side} edge", a == b, detail)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def macros(block):
    return {inst.getName(): (*inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


base_macros, revision_macros = macros(base), macros(revision)
missing = sorted(set(base_macros) - set(revision_macros))
added = sorted(set(revision_macros) - set(base_macros))
check("macro names", not missing and not added,
      f"{len(base_macros)} macros" if not missing and not added
      else f"missing {shown(missing)}; added {shown(added)}")
moved = [f"{name} at ({um(revision_macros[name][0])}, {um(revision_macros[name][1])}) {revision_macros[name][2]}, "
         f"base ({um(base_macros[name][0])}, {um(base_macros[name][1])}) {base_macros[name][2]}"
         for name in sorted(set(base_macros) & set(revision_macros)) if base_macros[name] != revision_macros[name]]
check("macro locations and orientations", not moved, shown(moved) if moved else "every macro in place")

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------


def supply_shapes(block):
    shapes = Counter()
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes[(net.getName(), via.getName(), *box.getViaXY())] += 1
                else:
                    shapes[(net.getName(), box.getTechLayer().getName(), *rect(box))] += 1
    return shapes


base_grid, revision_grid = supply_shapes(base), supply_shapes(revision)
lost = base_grid - revision_grid
extra = revision_grid - base_grid
differences = [f"{sum(shapes.values())} {kind}, e.g. {shown(list(shapes)[:2])}"
               for kind, shapes in (("base shapes missing", lost), ("added", extra)) if shapes]
check("supply straps and vias", not differences,
      "; ".join(differences) if differences else f"{sum(base_grid.values())} shapes")

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# Six full-height groups of 195 tracks, each centred on the M7 track nearest an odd twelfth of
# the die width, with edges half a pitch outside the outer tracks (specification, section 7.3).
die = rect(base.getDieArea())
pitch = round(M7_TRACK_PITCH_UM * dbu)
offset = round(M7_TRACK_OFFSET_UM * dbu)
groups = []
for index in range(GROUPS):
    centre = (2 * index + 1) * (die[2] - die[0]) / 12
    first = math.floor((centre - offset) / pitch + 0.5) - (GROUP_TRACKS - 1) // 2
    last = first + GROUP_TRACKS - 1
    groups.append((die[0] + offset + first * pitch - pitch // 2, die[1],
                   die[0] + offset + last * pitch + pitch // 2, die[3]))


def m7_obstructions(block):
    return sorted(rect(obstruction.getBBox()) for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer().getName() == "M7")


base_obstructions, revision_obstructions = m7_obstructions(base), m7_obstructions(revision)
check("M7 group blockages", base_obstructions == revision_obstructions,
      f"{len(base_obstructions)} blockages" if base_obstructions == revision_obstructions
      else f"base {shown(box_text(box) for box in base_obstructions)}; "
           f"here {shown(box_text(box) for box in revision_obstructions)}")
uncovered = [number for number, group in enumerate(groups, 1)
             if not any(box[0] <= group[0] and box[2] >= group[2] and box[1] <= group[1] and box[3] >= group[3]
                        for box in revision_obstructions)]
check("every group under an M7 blockage", not uncovered, f"groups {shown(uncovered)} open" if uncovered else "")


def group_of(box):
    return next((number for number, group in enumerate(groups, 1) if overlap(box, group)), None)


def via_layers(via):
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()}


# Block shapes on M7 inside a group: special and signal wires, vias with an M7 side, ports, and
# instances whose master draws on M7.
def m7_in_groups(block):
    found = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layers = via_layers(box.getTechVia() or box.getBlockVia()) if box.isVia() \
                    else {box.getTechLayer().getName()}
                if "M7" in layers and group_of(rect(box)):
                    found.append(f"{net.getName()} special wire in group {group_of(rect(box))}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = rect(shape.shape.getBox())
                layers = via_layers(shape.shape.getTechVia()) if shape.shape.isVia() \
                    else {shape.shape.getTechLayer().getName()}
                if "M7" in layers and group_of(box):
                    found.append(f"{net.getName()} wire in group {group_of(box)}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M7" and group_of(rect(box)):
                    found.append(f"pin {term.getName()} in group {group_of(rect(box))}")
    drawn_on_m7 = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in drawn_on_m7:
            shapes = list(master.getObstructions()) + [box for term in master.getMTerms()
                                                       for pin in term.getMPins() for box in pin.getGeometry()]
            drawn_on_m7[master.getName()] = any(box.getTechLayer() and box.getTechLayer().getName() == "M7"
                                                for box in shapes)
        if drawn_on_m7[master.getName()] and group_of(rect(inst.getBBox())):
            found.append(f"instance {inst.getName()} in group {group_of(rect(inst.getBBox()))}")
    return found


for label, block in (("base", base), ("revision", revision)):
    found = m7_in_groups(block)
    kinds = Counter(found)
    check(f"no M7 shape in any group ({label})", not found,
          shown(f"{kind} ({count} shapes)" if count > 1 else kind for kind, count in kinds.items()))

finish()
