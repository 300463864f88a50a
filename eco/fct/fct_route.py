"""Route release 1.2's ECO nets on release 1.1's routed database.

The detailed router reroutes any net whose wires stand near a new route, so
the wires of every other net in the ECO's area are held: each is copied into
routing obstructions, and the net is set aside as special with its wire
detached, which both routers skip. Its routing guides are set aside too,
because the detailed router reads the guides of special nets and stops on
them (DRT-0218). Once the ECO's nets are routed, the obstructions go and every
held wire and guide is put back as it was.

The new cells stand where fillers were, under wires that the flow laid
across the fillers. A net with Metal1 or Metal2 over a new cell can block the
cell's pins, so such nets are not held, and the detailed router moves them
where it must.

The detailed router writes back wires that it did not move in its own
encoding, which release 1.1's hand-drawn antenna repairs do not share. So
every other net routes on a copy of its wire, and a net whose shapes the
router left as they were gets its own wire back.
"""

import argparse
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="the ECO's placed database")
parser.add_argument("--nets", required=True, help="names of the nets to route, one a line")
parser.add_argument("--cells", required=True, help="names of the new cells, one a line")
parser.add_argument("--free", required=True,
                    help="nets left to the router, one a line; the script adds the nets that a new route came too close to")
parser.add_argument("--out", required=True, help="stem of the routed database, DEF and netlist")
parser.add_argument("--margin-um", type=float, default=30.0, help="area around the nets' pins whose wires are held")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


tcl("source $::env(FLOW_DIR)/settings.tcl")
tcl("source $flow_dir/load.tcl")
tcl("set_thread_count $thread_count")
tcl("load_corners")
tcl("set_physical_options")

# Nets to route
names = [line.strip() for line in open(args.nets) if line.strip()]
routed = []
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"fct_route: no net {name}")
    routed.append(net)
routed_names = set(names)

# Area of the ECO
area = None
for net in routed:
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if area is None:
            area = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        else:
            area = [min(area[0], box.xMin()), min(area[1], box.yMin()),
                    max(area[2], box.xMax()), max(area[3], box.yMax())]
margin = int(args.margin_um * dbu)
area = [area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin]
print(f"fct_route: {len(routed)} nets, area {[value / dbu for value in area]} um")


layers_by_id = {layer.getId(): layer for layer in block.getTech().getLayers()}


def patch_boxes(wire):
    """The rectangle patches of a wire, which the path iterator leaves out.

    Read from the wire's own opcodes: a path names its layer by its id, X and Y
    set the point, and a patch is four operands relative to that point on the
    path's layer.
    """
    boxes = []
    layer = None
    x = y = None
    index = 0
    while index < wire.length():
        opcode = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        if opcode == 0:
            layer = layers_by_id[data]
        elif opcode in (1, 2, 13):
            layer = None
        elif opcode == 4:
            x = data
        elif opcode == 5:
            y = data
        elif opcode == 14:
            if layer is None or x is None or y is None:
                raise SystemExit(f"fct_route: a patch of {wire.getNet().getName()} follows no plain path")
            offsets = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            boxes.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            index += 3
        index += 1
    return boxes


def wire_boxes(wire):
    """Every rectangle of a wire, its vias' and patches' too, as (layer, x0, y0, x1, y1)."""
    boxes = patch_boxes(wire)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x = shape.point.x()
                y = shape.point.y()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                boxes.append((item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return boxes


# Footprints of the new cells, widened by Metal2's spacing
spacing = block.getTech().findLayer("Metal2").getSpacing()
cells = []
for line in open(args.cells):
    if line.strip():
        cell = block.findInst(line.strip())
        if cell is None:
            raise SystemExit(f"fct_route: no cell {line.strip()}")
        box = cell.getBBox()
        cells.append((box.xMin() - spacing, box.yMin(), box.xMax() + spacing, box.yMax()))


def crosses_cell(layer, x0, y0, x1, y1):
    return layer.getName() in ("Metal1", "Metal2") and any(
        x1 > left and x0 < right and y1 > bottom and y0 < top for left, bottom, right, top in cells)


class BoxIndex:
    """Boxes by layer in 10 um buckets, each entered in every bucket within a distance of it."""

    def __init__(self, boxes, distance):
        self.size = 10 * dbu
        self.distance = distance
        self.buckets = {}
        for layer, x0, y0, x1, y1 in boxes:
            for key in self.keys(layer, x0 - distance, y0 - distance, x1 + distance, y1 + distance):
                self.buckets.setdefault(key, []).append((x0, y0, x1, y1))

    def keys(self, layer, x0, y0, x1, y1):
        return [(layer.getName(), i, j) for i in range(x0 // self.size, x1 // self.size + 1)
                for j in range(y0 // self.size, y1 // self.size + 1)]

    def closer(self, layer, x0, y0, x1, y1, spacing):
        """Whether a box of the index lies closer than spacing to this one, touching included."""
        for key in self.keys(layer, x0, y0, x1, y1):
            for u0, v0, u1, v1 in self.buckets.get(key, ()):
                dx = max(0, u0 - x1, x0 - u1)
                dy = max(0, v0 - y1, y0 - v1)
                if dx * dx + dy * dy < spacing * spacing:
                    return True
        return False


def shapes(wire):
    return sorted(set((layer.getName(), x0, y0, x1, y1) for layer, x0, y0, x1, y1 in wire_boxes(wire)))


def hold(free):
    """Holds the wire of every net in the area but the ECO's and those in free."""
    held = []
    obstructions = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in routed_names or net.getName() in free or net.isSpecial() or wire is None:
            continue
        boxes = wire_boxes(wire)
        if not any(x1 >= area[0] and x0 <= area[2] and y1 >= area[1] and y0 <= area[3] for _, x0, y0, x1, y1 in boxes):
            continue
        for layer, x0, y0, x1, y1 in boxes:
            obstructions.append(odb.dbObstruction_create(block, layer, x0, y0, x1, y1))
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    print(f"fct_route: {len(held)} nets held as {len(obstructions)} obstructions")
    return held, obstructions


def release(held, obstructions):
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    for net, wire, guides in held:
        net.clearSpecial()
        wire.attach(net)
        # A net's guides are listed newest first
        for layer, via_layer, box, congested, to_term, jumper in reversed(guides):
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)


def keep_wires():
    """Sets aside the wire of every net that is neither the ECO's nor held, and gives the net a copy."""
    kept = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in routed_names or net.isSpecial() or wire is None:
            continue
        boxes = shapes(wire)
        wire.detach()
        odb.dbWire_create(net).append(wire)
        kept.append((net, wire, boxes))
    return kept


def restore_wires(kept):
    """Gives each net its own wire back where the router left its shapes as they were."""
    moved = []
    for net, wire, boxes in kept:
        copy = net.getWire()
        if copy is not None and shapes(copy) == boxes:
            odb.dbWire_destroy(copy)
            wire.attach(net)
        else:
            odb.dbWire_destroy(wire)
            moved.append(net.getName())
    return moved


def detailed_route(report):
    # The detailed router takes the access points that the flow stored for
    # every pin, and on writing its result it stops on those of the held
    # nets' pins, for which it made none (a crash in dbITerm::setAccessPoint).
    # It computes them again for every pin once they are removed.
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(access_point)
    status = tcl(f"catch {{detailed_route -droute_end_iter $drt_end_iteration -output_drc {report} -verbose 1}}")
    if status != "0":
        raise SystemExit("fct_route: the detailed router stopped")


# First pass
crossing = []
for net in block.getNets():
    wire = net.getWire()
    if net.getName() not in routed_names and not net.isSpecial() and wire is not None:
        if any(crosses_cell(*box) for box in wire_boxes(wire)):
            crossing.append(net.getName())
print(f"fct_route: {len(crossing)} nets over the new cells left to the router: {', '.join(crossing)}")
free = [line.strip() for line in open(args.free) if line.strip()]
print(f"fct_route: {len(free)} nets left to the router by an earlier try: {', '.join(free)}")
held, obstructions = hold(set(crossing) | set(free))
kept = keep_wires()

# The incremental global router routes only the nets that it sees made, so
# each net to route is made again under it with its pins moved across, and
# loses its old wires
tcl("global_route -start_incremental")
remade = []
for net in routed:
    name = net.getName()
    copy = odb.dbNet_create(block, name + "_eco_remade")
    copy.setSigType(net.getSigType())
    if net.getNonDefaultRule() is not None:
        copy.setNonDefaultRule(net.getNonDefaultRule())
    for iterm in list(net.getITerms()):
        iterm.connect(copy)
    odb.dbNet_destroy(net)
    copy.rename(name)
    remade.append(copy)
tcl("global_route -end_incremental")

detailed_route(f"{args.out}_drc.rpt")
release(held, obstructions)
moved = set(restore_wires(kept))

print(f"fct_route: {len(moved)} other nets moved: {', '.join(sorted(moved))}")

lost = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
        and net.getITermCount() + net.getBTermCount() > 1]
if lost:
    raise SystemExit(f"fct_route: {len(lost)} nets have no wire: {', '.join(lost[:20])}")

# Spacing to other wires
# A held shape that the obstructions missed lets a new route come closer
# than the layer's spacing. Each net with such a wire is written to the free
# list, and the next try leaves it to the router.
spacings = {f"Metal{index}": block.getTech().findLayer(f"Metal{index}").getSpacing() for index in range(1, 6)}
eco_boxes = [box for net in remade for box in wire_boxes(net.getWire()) if box[0].getName() in spacings]
index = BoxIndex(eco_boxes, max(spacings.values()))
close = set()
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed_names or net.isSpecial() or wire is None:
        continue
    for layer, x0, y0, x1, y1 in wire_boxes(wire):
        if layer.getName() in spacings and index.closer(layer, x0, y0, x1, y1, spacings[layer.getName()]):
            close.add(net.getName())
            break
if close:
    with open(args.free, "a") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(close)))
    print(f"fct_route: {len(close)} nets closer to a new route than their layer's spacing: {', '.join(sorted(close))}")
    sys.stdout.flush()
    os._exit(3)
print("fct_route: no wire closer to a new route than its layer's spacing")

unrouted = [net.getName() for net in remade if net.getWire() is None]
if unrouted:
    raise SystemExit(f"fct_route: not routed: {', '.join(unrouted)}")

violations = design.evalTclString(f"check_antennas -report_file {args.out}_antennas.rpt")
print(f"ECO: antenna violations after routing: {violations}")

# Database
tcl(f"write_db {args.out}.odb")
tcl(f"write_def {args.out}.def")
physical_only = []
for library in block.getDataBase().getLibs():
    for master in library.getMasters():
        name = master.getName()
        if master.getType() == "CORE_SPACER" or name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_"):
            physical_only.append(name)
tcl(f"write_verilog -remove_cells {{{' '.join(physical_only)}}} {args.out}.v")
