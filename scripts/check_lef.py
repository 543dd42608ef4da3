#!/usr/bin/env python3
# ============================================================================
# check_lef.py : hand-off LEF against the M7 groups and pin plan
# ============================================================================
#
# python3 scripts/check_lef.py LEF [--groups X0 X1 X0 X1 ...]

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Six full-height groups of M7 tracks, each centred on the track nearest an odd twelfth of the die
# width, with its edges half a pitch outside its outer tracks
M7_TRACK_PITCH_UM = 0.064
M7_TRACK_OFFSET_UM = 0.016
GROUPS = 6
GROUP_TRACKS = 195
TOLERANCE_UM = 0.0005
GROUP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"POWER", "GROUND"}

PIN_SIDES = [
    (r"seg_", "west"),
    (r"pw_|hw_", "east"),
    (r"ahb_|irq$", "south"),
    (r"scan_|core_clk$|core_rst_n$", "north"),
]

# Data bus, its byte valid or byte enable, and the edge they run along
LANE_BUSES = [
    ("seg_data", "seg_byte_valid", "west"),
    ("pw_data", "pw_byte_enable", "east"),
    ("hw_data", "hw_byte_enable", "east"),
]

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
    if not passed:
        failures.append(name)


def verdict():
    print(f"{len(failures)} failed" if failures else "LEF checks passed")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

# Only the statements of an abstract are known. Any other statement is reported as unparsed, so
# that a construct this reader does not model can't hide an obstruction or a pin.
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


def tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield word, number


def statements(text):
    # (block, words, line) for each statement, where block is the innermost open block as
    # (keyword, name). MACRO, PIN and END take a name, PORT, OBS and UNITS take none, and none of
    # these has a semicolon. Every other statement ends at a semicolon.
    words = list(tokens(text))
    blocks = []
    position = 0
    while position < len(words):
        word, line = words[position]
        block = blocks[-1] if blocks else ("LIBRARY", "LIBRARY")
        if word == "END" and block[0] in ("PORT", "OBS"):
            count = 1
        elif word in ("END", "MACRO", "PIN"):
            count = 2
        elif word in ("PORT", "OBS", "UNITS"):
            count = 1
        else:
            count = next((i for i in range(position, len(words)) if words[i][0] == ";"), len(words)) - position
            yield block, [w for w, _ in words[position:position + count]], line
            position += count + 1
            continue
        statement = [w for w, _ in words[position:position + count]]
        yield block, statement, line
        if word == "END":
            if blocks:
                blocks.pop()
        else:
            blocks.append((word, statement[1] if count == 2 else word))
        position += count
    for keyword, name in reversed(blocks):
        yield ("FILE", ""), ["missing", "END", name], words[-1][1]


def numbers(values):
    return [float(value) for value in values]


def geometry(words):
    # Bounding box of a RECT or POLYGON
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    points = numbers(values)
    if len(points) % 2 or len(points) < (4 if words[0] == "RECT" else 6) or (words[0] == "RECT" and len(points) > 4):
        raise SyntaxError
    xs, ys = points[0::2], points[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(text):
    macro = None
    pin = None
    layer = None
    unparsed = []
    for (scope, name), words, line in statements(text):
        keyword = words[0]
        try:
            if keyword == "END":
                if scope in ("PORT", "OBS"):
                    layer = None
                elif words[1:] != [name]:
                    raise SyntaxError
            elif scope == "LIBRARY":
                if keyword == "MACRO" and macro is None:
                    macro = {"name": words[1], "size": None, "pins": {}, "obstructions": []}
                elif keyword not in HEADER_STATEMENTS | {"UNITS"}:
                    raise SyntaxError
            elif scope == "UNITS":
                if keyword != "DATABASE" or len(words) != 3:
                    raise SyntaxError
            elif scope == "MACRO":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = numbers([words[1], words[3]])
                elif keyword == "PIN":
                    pin = {"use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif keyword not in MACRO_STATEMENTS | {"OBS"}:
                    raise SyntaxError
            elif scope == "PIN":
                if keyword in PIN_STATEMENTS and len(words) == 2:
                    pin[keyword.lower()] = words[1]
                elif keyword != "PORT" and not keyword.startswith("ANTENNA"):
                    raise SyntaxError
            elif scope in ("PORT", "OBS"):
                shapes = pin["shapes"] if scope == "PORT" else macro["obstructions"]
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and layer is not None:
                    shapes.append((layer, geometry(words), line))
                elif not (keyword == "CLASS" and scope == "PORT"):
                    raise SyntaxError
            else:
                raise SyntaxError
        except (SyntaxError, ValueError, IndexError):
            unparsed.append(f"line {line}: {' '.join(words)}")
    return macro, unparsed


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM \
        and a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def covered_area(rects, region):
    # Area of the union of the rectangles inside the region, by vertical slabs
    clipped = []
    for x0, y0, x1, y1 in rects:
        box = (max(x0, region[0]), max(y0, region[1]), min(x1, region[2]), min(y1, region[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        reach = region[1]
        for bottom, top in spans:
            bottom = max(bottom, reach)
            if top > bottom:
                area += (right - left) * (top - bottom)
                reach = top
    return area


def pin_box(pin):
    boxes = [box for _, box, _ in pin["shapes"]]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def side_of(box, width, height):
    gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(gaps, key=gaps.get)


def um(value):
    return f"{value:.3f}"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# ----------------------------------------------------------------------------
# File and statements
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--groups", nargs="+", type=float, metavar="X",
                    help="west and east edge of every group in um, by default derived from SIZE as the "
                         "floorplan does")
options = parser.parse_args()
if options.groups and len(options.groups) % 2:
    parser.error("--groups takes a west and an east edge per group")

path = Path(options.lef)
if not path.is_file():
    check("LEF read", False, f"no file {path}")
    verdict()
macro, unparsed = read_lef(path.read_text())
check("every statement parsed", not unparsed, "; ".join(unparsed[:3]) + (" ..." if len(unparsed) > 3 else ""))
if macro is None or macro["size"] is None:
    check("one MACRO with SIZE", False, str(path))
    verdict()
width, height = macro["size"]
check("one MACRO with SIZE", True, f"{macro['name']} {um(width)} x {um(height)} um")

# ----------------------------------------------------------------------------
# M7 groups
# ----------------------------------------------------------------------------

if options.groups:
    edges = options.groups
    origin = "from the command line"
else:
    edges = []
    for index in range(GROUPS):
        centre = (2 * index + 1) * width / 12
        first = math.floor((centre - M7_TRACK_OFFSET_UM) / M7_TRACK_PITCH_UM + 0.5) - (GROUP_TRACKS - 1) // 2
        last = first + GROUP_TRACKS - 1
        edges += [M7_TRACK_OFFSET_UM + (first - 0.5) * M7_TRACK_PITCH_UM,
                  M7_TRACK_OFFSET_UM + (last + 0.5) * M7_TRACK_PITCH_UM]
    origin = f"from SIZE, {GROUP_TRACKS} tracks each"
groups = sorted((min(x0, x1), 0.0, max(x0, x1), height) for x0, x1 in zip(edges[0::2], edges[1::2]))
print(f"NOTE  {plural(len(groups), 'group')} at x " + ", ".join(f"{um(g[0])}-{um(g[2])}" for g in groups)
      + f" um, full height, {origin}")


def group_of(box):
    return next((number for number, group in enumerate(groups, 1) if overlaps(box, group)), None)


m7_obstructions = [(box, line) for layer, box, line in macro["obstructions"] if layer == GROUP_LAYER]
in_groups = [f"line {line} in group {group_of(box)}" for box, line in m7_obstructions if group_of(box)]
check("no M7 obstruction in any group", not in_groups,
      f"{plural(len(in_groups), 'rectangle')} at {', '.join(in_groups[:3])}" if in_groups
      else plural(len(m7_obstructions), "M7 rectangle"))

pin_shapes = [(name, line, group_of(box)) for name, pin in macro["pins"].items()
              for layer, box, line in pin["shapes"] if layer == GROUP_LAYER and group_of(box)]
check("no M7 pin shape in any group", not pin_shapes,
      ", ".join(f"{n} line {l} in group {g}" for n, l, g in pin_shapes[:3]))

# Gaps from the west die edge to group 1, between the groups, and from the last group to the east
# die edge
rects = [box for box, _ in m7_obstructions]
bounds = [0.0] + [x for group in groups for x in (group[0], group[2])] + [width]
gaps = [(x0, 0.0, x1, height) for x0, x1 in zip(bounds[0::2], bounds[1::2]) if x1 > x0]
open_gaps = []
for number, gap in enumerate(gaps, 1):
    gap_area = (gap[2] - gap[0]) * (gap[3] - gap[1])
    covered = covered_area(rects, gap)
    if covered < gap_area - TOLERANCE_UM * (width + height):
        open_gaps.append(f"gap {number} x {um(gap[0])}-{um(gap[2])} {100 * covered / gap_area:.2f}% obstructed")
check("M7 obstructed everywhere in the gaps", not open_gaps,
      "; ".join(open_gaps[:3]) if open_gaps else plural(len(gaps), "gap"))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}

wrong = []
for name, pin in sorted(signal_pins.items()):
    box = pin_box(pin)
    if box is None:
        wrong.append(f"{name} has no shape")
        continue
    for pattern, side in PIN_SIDES:
        if re.match(pattern, name):
            if side_of(box, width, height) != side:
                wrong.append(f"{name} on the {side_of(box, width, height)} edge, {side} planned")
            break
    else:
        wrong.append(f"{name} belongs to no interface")
check("pins on their interface's side", signal_pins and not wrong,
      "; ".join(wrong[:4]) if wrong else plural(len(signal_pins), "signal pin"))

high = sorted(name for name, pin in signal_pins.items() for layer, _, _ in pin["shapes"] if layer in SUPPLY_LAYERS)
check("no signal pin on M8 or M9", not high, ", ".join(high[:4]))
supply_layers = {layer for pin in supply_pins.values() for layer, _, _ in pin["shapes"]}
check("supply pins on M9 only", {"VDD", "VSS"} <= set(supply_pins) and supply_layers == {"M9"},
      f"{sorted(supply_pins)} on {sorted(supply_layers)}")


def bus_bits(name):
    bits = {}
    for pin in signal_pins:
        found = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if found:
            bits[int(found.group(1))] = pin
    return bits


# Lane i is data bits 8i to 8i+7 followed by valid or enable bit i, lanes in order along the edge.
lane_zero = {}
for data, valid, side in LANE_BUSES:
    data_bits, valid_bits = bus_bits(data), bus_bits(valid)
    lanes = len(valid_bits)
    complete = lanes > 0 and sorted(data_bits) == list(range(8 * lanes)) and sorted(valid_bits) == list(range(lanes))
    if not complete:
        check(f"{data} and {valid} in byte-lane order", False,
              f"{len(data_bits)} data and {len(valid_bits)} lane pins, not whole lanes")
        continue
    order = []
    for lane in range(lanes):
        order += [data_bits[8 * lane + bit] for bit in range(8)] + [valid_bits[lane]]
    along = 1 if side in ("west", "east") else 0
    positions = [(pin_box(signal_pins[name])[along] + pin_box(signal_pins[name])[along + 2]) / 2 for name in order]
    steps = [b - a for a, b in zip(positions, positions[1:])]
    if all(step > 0 for step in steps) or all(step < 0 for step in steps):
        lane_zero[data] = "south" if steps[0] > 0 else "north"
        check(f"{data} and {valid} in byte-lane order", True,
              f"{plural(lanes, 'lane')}, lane 0 at the {lane_zero[data]} end")
    else:
        stray = next(order[i + 1] for i, step in enumerate(steps) if step == 0 or (step > 0) != (steps[0] > 0))
        check(f"{data} and {valid} in byte-lane order", False, f"out of order at {stray}")

# Lane i of the segment input lies opposite lane i of the payload output.
if "seg_data" in lane_zero and "pw_data" in lane_zero:
    check("seg and pw lanes run the same way", lane_zero["seg_data"] == lane_zero["pw_data"],
          f"lane 0 at the {lane_zero['seg_data']} end of the west edge and the {lane_zero['pw_data']} end of the east")

verdict()
