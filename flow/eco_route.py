# ============================================================================
# eco_route.py : detailed routing of the nets that the timing ECO changed
# ============================================================================

import os

import odb
from openroad import Design, Tech

out = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/6_eco_repair.odb")
design.evalTclString("source flow/platform.tcl")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The router has no mode that routes only some nets of a routed block. With the other wires kept
# as routed nets, its first pass still worked through every region of the block (run eco20: a
# quarter of it in 25 minutes, at 38.6 GB), and routing the whole block again took as long as the
# first route and did not converge (run r23). Every net that kept its wire is therefore made a
# special net for the route, its wire drawn again as special shapes with flush ends, so that the
# router reads it as fixed metal. The wire itself is detached meanwhile, because the router
# deletes the wire of every net when it writes its result, and attached again afterwards.
RECT = 14


def held_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                yield via, step.point.x(), step.point.y()
            else:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()

    # The path iterator leaves out the router's patches (RECT entries), so their layer and origin
    # come from the decoder and their offsets from the wire's own entries, in the same order.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    origin = None
    patches = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            origin = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.RECT:
            patches.append((decoder.getLayer(), origin[0], origin[1]))
        opcode = decoder.next()
    if not patches:
        return
    offsets = [[wire.getData(index + k) for k in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT]
    if len(offsets) != len(patches):
        raise SystemExit(f"eco_route: patches of {wire.getNet().getName()} not read")
    for (layer, x, y), (left, bottom, right, top) in zip(patches, offsets):
        yield layer, x + left, y + bottom, x + right, y + top


def overlaps(box, area):
    return box[0] <= area[2] and box[2] >= area[0] and box[1] <= area[3] and box[3] >= area[1]


class Areas:
    """Rectangles in buckets of 2 um, for overlap queries."""

    BUCKET = 2000

    def __init__(self):
        self.buckets = {}

    def add(self, area):
        for column in range(area[0] // self.BUCKET, area[2] // self.BUCKET + 1):
            for row in range(area[1] // self.BUCKET, area[3] // self.BUCKET + 1):
                self.buckets.setdefault((column, row), []).append(area)

    def hit(self, box):
        for column in range(box[0] // self.BUCKET, box[2] // self.BUCKET + 1):
            for row in range(box[1] // self.BUCKET, box[3] // self.BUCKET + 1):
                if any(overlaps(box, area) for area in self.buckets.get((column, row), ())):
                    return True
        return False


def lower_box(shape, top_level):
    """The shape's box if it lies on M1 to the given routing level, or a via below it."""
    if len(shape) == 3:
        via, x, y = shape
        if via.getBottomLayer().getRoutingLevel() >= top_level:
            return None
        return x, y, x, y
    layer, left, bottom, right, top = shape
    if layer.getRoutingLevel() > top_level:
        return None
    return left, bottom, right, top


held = {}


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in held_shapes(wire):
        odb.dbSBox_create(swire, *shape, "COREWIRE")
    wire.detach()
    net.setSpecial()
    # The router reads every net's guides and stops on those of a special net (DRT-0218).
    net.clearGuides()
    held[net] = wire


def unhold(net):
    wire = held.pop(net)
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)


def routable(net):
    return not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1


# The wires on M1 and M2 over the pins of the new, moved and resized cells are released
# with the nets to route, and every other wire is held. With every wire held, r23's repair left
# 58 violations after six passes, 35 of them M2 shorts beside those pins (run eco26a). Freeing the
# wires over every pin of the nets to route as well (6,446 nets) started from 18,413 violations,
# which took 25 minutes a pass (run eco26b). With only the wires over the new, moved and resized
# cells freed, 2,426 nets routed to 7 or 8 violations (run eco26c), which came from resized
# cells that overlapped their neighbours. Clock nets are released too: a held leaf net of a
# clock gate kept one M2 short against the pin of a hold buffer beside the gate for 40 passes
# (recorded run r27).
with open(f"{out}/6_eco_repair.cells") as listing:
    changed = [block.findInst(name) for name in listing.read().split()]
pins = Areas()
for cell in changed:
    if cell is None:
        raise SystemExit("eco_route: a changed cell of the repair is missing")
    for iterm in cell.getITerms():
        if iterm.getNet() is None or iterm.getNet().isSpecial():
            continue
        box = iterm.getBBox()
        pins.add((box.xMin() - 40, box.yMin() - 40, box.xMax() + 40, box.yMax() + 40))

released = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getWire() is None:
        continue
    if any(box is not None and pins.hit(box) for box in map(lambda shape: lower_box(shape, 2), held_shapes(net.getWire()))):
        odb.dbWire_destroy(net.getWire())
        released += 1
    else:
        hold(net)

print(f"eco_route: {len([net for net in block.getNets() if routable(net)])} nets to route "
      f"({released} released over the changed cells' pins), {len(held)} held")

# As in the route stage, the router iterates until no violation is left.
design.evalTclString(f"detailed_route -output_drc {out}/6_eco.drc.rpt -verbose 1")

unrouted = [net for net in block.getNets() if routable(net)]
for net in list(held):
    unhold(net)
if unrouted:
    raise SystemExit(f"eco_route: {len(unrouted)} nets left without a wire, first {unrouted[0].getName()}")

design.writeDb(f"{out}/6_eco.odb")

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

design.evalTclString(f"""
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef {out}/6_eco.spef
read_spef -corner slow {out}/6_eco.spef
read_spef -corner fast {out}/6_eco.spef
set ::env(STAGE) 6_eco
source flow/report.tcl
""")
