#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
#
# Run inside OpenROAD: openroad -no_init -python -exit scripts/check_floorplan.py DATABASE

import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The storage revision adds 8% of logic in the same outline and may reach 48%, so the base may
# start at 48 / 1.08 = 44.44% at most. The bound is that quotient itself: rounded down to 44.4%,
# it failed the base at 44.41% once synthesis kept each synchronous reset as its own gate (x29).
UTILIZATION_MAX = {"base": 0.48 / 1.08, "storage": 0.48}
SQUARE_TOLERANCE = 0.01
M7_TRACK_PITCH_UM = 0.064
M7_TRACK_OFFSET_UM = 0.016
GROUPS = 6
GROUP_TRACKS = 195
GROUP_TOLERANCE_UM = 0.1
M7_REACH_UM = 8.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SCAN_CHAINS = 16
AHB_CHAIN = 15

PIN_SIDES = [
    (r"seg_", "west", {"M4", "M6"}),
    (r"pw_", "east", {"M4", "M6"}),
    (r"hw_", "east", {"M4", "M6"}),
    (r"ahb_|irq$", "south", {"M5"}),
    (r"scan_|core_clk$|core_rst_n$", "north", {"M5"}),
]

PINS_RIGHT = {"R0", "MX"}
PINS_LEFT = {"MY", "R180"}

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
    if not passed:
        failures.append(name)


def flow_setting(pattern, text, name):
    found = re.search(pattern, text, re.M)
    if not found:
        raise RuntimeError(f"flow setting {name} not found")
    return found.group(1)


# ----------------------------------------------------------------------------
# Design and flow settings
# ----------------------------------------------------------------------------

arguments = sys.argv[1:]
revision = "base"
if len(arguments) >= 3 and arguments[-2] == "--revision" and arguments[-1] in UTILIZATION_MAX:
    revision = arguments[-1]
    arguments = arguments[:-2]
placed_path = None
if len(arguments) == 3 and arguments[1] == "--placed":
    placed_path = arguments[2]
    arguments = arguments[:1]
if len(arguments) != 1:
    sys.exit("usage: check_floorplan.py DATABASE [--placed PLACED_DATABASE] [--revision base|storage]")
utilization_max = UTILIZATION_MAX[revision]

db = odb.dbDatabase.create()
odb.read_db(db, arguments[0])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

flow_text = "\n".join(path.read_text() for path in sorted(Path("flow").glob("*.tcl")))
halo = float(flow_setting(r"^set halo\s+([0-9.]+)", flow_text, "halo")) * dbu
signal_range = flow_setting(r"set_routing_layers -signal (M\d-M\d)", flow_text, "signal layers")
clock_range = flow_setting(r"set_routing_layers .*-clock (M\d-M\d)", flow_text, "clock layers")


def um(value):
    return value / dbu


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
physical = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "CORE_ANTENNACELL"}
logic = [inst for inst in cells if inst.getMaster().getType() not in physical]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

core_width = core.dx()
core_height = core.dy()
check("outline near square", abs(core_width - core_height) <= SQUARE_TOLERANCE * core_width,
      f"core {um(core_width):.2f} x {um(core_height):.2f} um")

# Utilization is standard-cell area over the core less the macros and their halos. The keep-out
# area is counted on a grid of rows and sites so that halos that overlap or leave the core count once.
site = block.getRows()[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()
columns = core_width // site_width
blocked = 0
for row in range(core_height // row_height):
    y0 = core.yMin() + row * row_height
    spans = []
    for macro in macros:
        box = macro.getBBox()
        if box.yMin() - halo < y0 + row_height and y0 < box.yMax() + halo:
            spans.append((max(core.xMin(), box.xMin() - halo), min(core.xMax(), box.xMax() + halo)))
    covered, reach = 0, core.xMin()
    for left, right in sorted(spans):
        left = max(left, reach)
        if right > left:
            covered += right - left
            reach = right
    blocked += covered * row_height
free_area = core_width * core_height - blocked


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# Cells that repair added carry the source type TIMING. Starting utilization is the netlist's own
# cells at placement, so on a later database it is measured on the placed database given with
# --placed, because repair resizes netlist cells after placement.
def starting_cells(database_block):
    return [inst for inst in database_block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in physical
            and inst.getSourceType() != "TIMING"]


start_block = block
if placed_path:
    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, placed_path)
    start_block = placed_db.getChip().getBlock()
starting = sum(area(inst) for inst in starting_cells(start_block)) / free_area
placed = sum(area(inst) for inst in logic) / free_area
check("starting utilization", starting <= utilization_max,
      f"{100 * starting:.2f}% of {um(um(free_area)):.0f} um2 (limit {100 * utilization_max:.2f}%, {revision})"
      f"{' on the placed database' if placed_path else ''}, {100 * placed:.1f}% with repair cells here")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

banks = [m for m in macros if m.getMaster().getName() == "fakeram_256x64"]
staging = [m for m in macros if m.getMaster().getName() == "fakeram7_64x256"]
header = [m for m in staging if "header" in m.getName()]
payload = [m for m in staging if "header" not in m.getName()]
check("macro count", (len(banks), len(payload), len(header)) == (16, 4, 1),
      f"{len(banks)} context banks, {len(payload)} payload and {len(header)} header staging")

grid = tech.getManufacturingGrid()
for macro in macros:
    box = macro.getBBox()
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    fixed = macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(f"macro {macro.getName()} legal", inside and on_grid and fixed,
          f"at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {macro.getOrient()}")
clashes = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
           if overlap(rect(a.getBBox()), rect(b.getBBox()))]
check("macros apart", not clashes, ", ".join(f"{a} on {b}" for a, b in clashes))


# A facing pair: the left macro's pins on its right edge, the right macro's pins on its left
# edge, both at the same height with only the pin channel between them. The staging channel is
# 20 um since run r06, so a pair may stand up to 25 um apart.
def facing_pairs(group, name):
    rows = {}
    for macro in group:
        rows.setdefault(macro.getBBox().yMin(), []).append(macro)
    paired = 0
    for row in rows.values():
        row.sort(key=lambda m: m.getBBox().xMin())
        for left, right in zip(row[0::2], row[1::2]):
            facing = left.getOrient() in PINS_LEFT and right.getOrient() in PINS_RIGHT
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            check(f"{name} pair {left.getName()} / {right.getName()} faces", facing and 0 < channel <= 25,
                  f"{left.getOrient()} and {right.getOrient()}, channel {channel:.2f} um")
            paired += 2 if facing else 0
    check(f"{name} all in facing pairs", paired == len(group), f"{paired} of {len(group)}")


facing_pairs(banks, "bank")
facing_pairs(payload, "payload")

north = [m for m in banks if m.getBBox().yMax() > core.yMax() - halo]
south = [m for m in banks if m.getBBox().yMin() < core.yMin() + halo]
check("banks in a north and a south row of eight", len(north) == 8 and len(south) == 8,
      f"{len(north)} north, {len(south)} south")
if header:
    box = header[0].getBBox()
    east_end = box.xMin() > max(m.getBBox().xMax() for m in north) if north else False
    check("header staging at the east end of the north row",
          box.yMax() > core.yMax() - halo and east_end and header[0].getOrient() in PINS_RIGHT,
          f"at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) {header[0].getOrient()}")
if payload:
    left = min(m.getBBox().xMin() for m in payload)
    right = max(m.getBBox().xMax() for m in payload)
    bottom = min(m.getBBox().yMin() for m in payload)
    top = max(m.getBBox().yMax() for m in payload)
    between = south and north and bottom > max(m.getBBox().yMax() for m in south) \
        and top < min(m.getBBox().yMin() for m in north)
    check("payload staging between the rows at the east edge",
          bool(between) and left > core.xMin() + core_width // 2,
          f"{um(right - left):.1f} x {um(top - bottom):.1f} um block")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

intruders = []
for macro in macros:
    left, bottom, right, top = rect(macro.getBBox())
    keepout = (left - halo, bottom - halo, right + halo, top + halo)
    intruders += [inst.getName() for inst in cells
                  if inst.isPlaced() and overlap(rect(inst.getBBox()), keepout)]
check("no cell within a macro halo", not intruders,
      f"{len(intruders)} cells, first {intruders[:3]}" if intruders else f"halo {um(halo):.1f} um")

for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = rect(blockage.getBBox())
    inside = [inst.getName() for inst in cells if inst.isPlaced() and overlap(rect(inst.getBBox()), box)]
    check("no cell in a hard blockage", not inside, f"{inside[:3]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


wrong = []
unplaced = []
signal_terms = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_terms:
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None:
        unplaced.append(name)
        continue
    for pattern, side, layers in PIN_SIDES:
        if re.match(pattern, name):
            if side_of(box) != side or box.getTechLayer().getName() not in layers:
                wrong.append(f"{name} {side_of(box)} {box.getTechLayer().getName()}")
            break
    else:
        wrong.append(f"{name} belongs to no interface")
check("every port placed", not unplaced, f"{unplaced[:5]}")
check("pins on their interface's side and layers", not wrong, "; ".join(wrong[:5]))


def lane_order(data, valid, lanes):
    positions = []
    for lane in range(lanes):
        names = [f"{data}[{8 * lane + bit}]" for bit in range(8)] + [f"{valid}[{lane}]"]
        boxes = [pin_box(block.findBTerm(name)) for name in names]
        if None in boxes:
            return False
        positions.append([box.yMin() for box in boxes])
    flat = [y for lane in positions for y in lane]
    return flat == sorted(flat) or flat == sorted(flat, reverse=True)


check("seg pins in byte lane order", lane_order("seg_data", "seg_byte_valid", 64))
check("pw pins in byte lane order", lane_order("pw_data", "pw_byte_enable", 64))
check("hw pins in byte lane order", lane_order("hw_data", "hw_byte_enable", 32))
hw_low = min(pin_box(t).yMin() for t in signal_terms if t.getName().startswith("hw_") and pin_box(t))
pw_high = max(pin_box(t).yMax() for t in signal_terms if t.getName().startswith("pw_") and pin_box(t))
check("hw pins north of the pw pins", hw_low > pw_high)

# ----------------------------------------------------------------------------
# M7 groups and layers
# ----------------------------------------------------------------------------

# Each group is centred on the M7 track nearest an odd twelfth of the die width, and its edges lie
# half a pitch outside its outer tracks.
m7 = tech.findLayer("M7")
pitch = round(M7_TRACK_PITCH_UM * dbu)
offset = round(M7_TRACK_OFFSET_UM * dbu)
groups = []
for index in range(GROUPS):
    centre = (2 * index + 1) * die.dx() / 12
    first = math.floor((centre - offset) / pitch + 0.5) - (GROUP_TRACKS - 1) // 2
    last = first + GROUP_TRACKS - 1
    west = die.xMin() + offset + first * pitch - pitch // 2
    east = die.xMin() + offset + last * pitch + pitch // 2
    groups.append((west, die.yMin(), east, die.yMax()))

blockages = [rect(obs.getBBox()) for obs in block.getObstructions() if obs.getBBox().getTechLayer() == m7]
for number, group in enumerate(groups, 1):
    found = any(abs(box[0] - group[0]) <= GROUP_TOLERANCE_UM * dbu
                and abs(box[2] - group[2]) <= GROUP_TOLERANCE_UM * dbu
                and box[1] <= die.yMin() and box[3] >= die.yMax() for box in blockages)
    check(f"M7 blockage over group {number}, full height", found,
          f"expected x {um(group[0]):.3f} to {um(group[2]):.3f} um")


def layers_of(sbox):
    if not sbox.isVia():
        return {sbox.getTechLayer().getName()}
    via = sbox.getTechVia() or sbox.getBlockVia()
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()}


def group_of(box):
    return next((number for number, group in enumerate(groups, 1) if overlap(box, group)), None)


in_groups = []
supply_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layers = layers_of(sbox)
            if net.getSigType() in ("POWER", "GROUND"):
                supply_layers |= layers
            elif layers & set(SUPPLY_LAYERS):
                in_groups.append(f"{net.getName()} special wire on {sorted(layers & set(SUPPLY_LAYERS))}")
            if "M7" in layers and group_of(rect(sbox)):
                in_groups.append(f"{net.getName()} special wire in group {group_of(rect(sbox))}")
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
            layer = shape.shape.getTechLayer() if not shape.shape.isVia() else None
            names = {layer.getName()} if layer else {shape.shape.getTechVia().getTopLayer().getName()}
            if "M7" in names and group_of(box):
                in_groups.append(f"{net.getName()} wire in group {group_of(box)}")
            if names & set(SUPPLY_LAYERS):
                in_groups.append(f"{net.getName()} signal wire on {sorted(names)}")
for bterm in signal_terms:
    box = pin_box(bterm)
    if box and box.getTechLayer() == m7 and group_of(rect(box)):
        in_groups.append(f"{bterm.getName()} pin in group {group_of(rect(box))}")
kinds = [f"{kind} ({count} shapes)" if count > 1 else kind for kind, count in Counter(in_groups).items()]
check("no M7 shape in any group and no signal on M8 or M9", not in_groups,
      "; ".join(kinds[:5]) + (f" and {len(kinds) - 5} more kinds" if len(kinds) > 5 else ""))

# Under and between the groups the rails reach the cells sideways on M6 from the nearest M7 strap
# of each rail. Short M7 pieces feed nothing far away, so only straps over most of the core height
# count.
for name in ("VDD", "VSS"):
    straps = []
    for swire in block.findNet(name).getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer() == m7 and sbox.yMax() - sbox.yMin() >= 0.9 * core_height:
                straps.append((sbox.xMin(), sbox.xMax()))
    straps.sort()
    reach = round(M7_REACH_UM * dbu)
    open_spans, edge = [], core.xMin()
    for left, right in straps:
        if left - reach > edge:
            open_spans.append((edge, left - reach))
        edge = max(edge, right + reach)
    if edge < core.xMax():
        open_spans.append((edge, core.xMax()))
    candidates = [core.xMin(), core.xMax()] + [(a[1] + b[0]) // 2 for a, b in zip(straps, straps[1:])]
    farthest = max(min([max(0, left - x, x - right) for left, right in straps] or [core_width])
                   for x in candidates)
    detail = f"{len(straps)} straps, farthest {um(farthest):.2f} um"
    if open_spans:
        detail += ", beyond reach at x " + ", ".join(f"{um(a):.2f}-{um(b):.2f}" for a, b in open_spans)
    check(f"{name} M7 strap within {M7_REACH_UM:.0f} um of every core x", not open_spans, detail)

supply_pins = {box.getTechLayer().getName() for name in ("VDD", "VSS")
               for bterm in [block.findBTerm(name)] if bterm for pin in bterm.getBPins() for box in pin.getBoxes()}
check("supply pins on M9 only", supply_pins == {"M9"}, f"{sorted(supply_pins)}")
check("supply grid reaches M8 and M9", set(SUPPLY_LAYERS) <= supply_layers, f"{sorted(supply_layers)}")


def layer_range(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1] \
        if low in SIGNAL_LAYERS and high in SIGNAL_LAYERS else []


check("flow routes signals on M1 to M7", bool(layer_range(signal_range)), signal_range)
check("flow routes clocks on M1 to M7", bool(layer_range(clock_range)), clock_range)
high_pins = [t.getName() for t in signal_terms if pin_box(t) and pin_box(t).getTechLayer().getName() not in SIGNAL_LAYERS]
check("signal pins on M1 to M7", not high_pins, f"{high_pins[:5]}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def clock_root(iterm):
    # Walk back from a clock pin through buffers, inverters and clock gates to a port.
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        inputs = [t for t in cell.getITerms() if t.isInputSignal() and t.getNet() is not None]
        clock_inputs = [t for t in inputs if t.getMTerm().getName() in ("A", "CLK")]
        net = (clock_inputs or inputs or [None])[0].getNet() if (clock_inputs or inputs) else None
    return None


scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
flops = [inst for inst in insts if re.match(r"S?DFF|SDF", inst.getMaster().getName())]
if not scan_flops:
    print(f"NOTE  scan: no scan flops yet, {len(flops)} flops wait for {SCAN_CHAINS} chains")
else:
    chained = set()
    for chain in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        members = []
        ended = False
        scan_out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
        for _ in range(len(insts)):
            if net == scan_out_net:
                ended = True
                break
            # The next link is searched through buffers and delay cells, breadth first, because
            # hold repair puts delay buffers on a link whose first net also feeds logic.
            found = None
            frontier, seen = [net], {net.getName()}
            for _depth in range(24):
                following = []
                for candidate in frontier:
                    if candidate == scan_out_net:
                        found = ("end", None)
                        break
                    for sink in candidate.getITerms():
                        if not sink.isInputSignal():
                            continue
                        if sink.getMTerm().getName() == "SI":
                            found = ("flop", sink.getInst())
                            break
                        cell = sink.getInst()
                        single = len([p for p in cell.getITerms() if p.isInputSignal()]) == 1
                        if single or cell.getName() == f"scan_out_gate_{chain}":
                            output = cell.getFirstOutput()
                            if output is not None and output.getNet() is not None \
                                    and output.getNet().getName() not in seen:
                                seen.add(output.getNet().getName())
                                following.append(output.getNet())
                    if found:
                        break
                if found or not following:
                    break
                frontier = following
            if found is None:
                break
            if found[0] == "end":
                ended = True
                break
            flop = found[1]
            members.append(flop)
            net = (flop.findITerm("QN") or flop.findITerm("Q")).getNet()
        roots = {clock_root(flop.findITerm("CLK")) for flop in members}
        expected = {"ahb_clk"} if chain == AHB_CHAIN else {"core_clk"}
        check(f"scan chain {chain}", ended and roots == expected,
              f"{len(members)} flops, clocks {sorted(r for r in roots if r)}")
        chained |= {flop.getName() for flop in members}
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    check("every scan flop on a chain", not missing, f"{len(missing)} off chain")

    # A synchronizer's first stage may feed its second stage and nothing else, so no chain may
    # leave it for another flop or a scan output.
    def reached(net, depth=0):
        # Flops and ports behind a net, through buffers and inverters
        found = {port.getName() for port in net.getBTerms()}
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            inputs = [t for t in cell.getITerms() if t.isInputSignal()]
            if len(inputs) == 1 and cell.getFirstOutput() and depth < 8:
                found |= reached(cell.getFirstOutput().getNet(), depth + 1)
            else:
                found.add(cell.getName())
        return found

    spread = []
    first_stages = [flop for flop in flops if re.search(r"stage1_q", flop.getName())]
    for flop in first_stages:
        output = flop.findITerm("QN") or flop.findITerm("Q")
        if output and output.getNet() and len(reached(output.getNet())) > 1:
            spread.append(flop.getName())
    check("no chain leaves a synchronizer's first stage", first_stages and not spread,
          f"{len(first_stages)} first stages, {spread[:3]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"{len(failures)} failed" if failures else "floorplan checks passed")
sys.exit(1 if failures else 0)
