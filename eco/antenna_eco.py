"""Metal-only antenna ECO on the released database.

Each net that the strict antenna deck marks reaches its driver only through
Metal5, so the gate collects metal below it before the driver's diffusion
joins. We join the driver at or below the metal where the gate collects. On
Metal4, a Metal3 jog takes the place of the Metal5 hop between two Metal4
wires, or goes beside a hop that other pins share. On Metal3, the gate's
Metal3 wire is carried to the driver's Metal2. Only free tracks are taken.
"""

import argparse
import sys

import odb
from openroad import Design, Tech

import antenna

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--lyrdb", required=True, help="the strict deck's report on the released GDS")
parser.add_argument("--out", required=True, help="stem of the edited database and DEF")
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()

VIA2 = db_tech.findVia("Via2_YX")
VIA3 = db_tech.findVia("Via3_XY")
TRACK_PITCH = db_tech.findLayer("Metal3").getPitch()
# Metal spacing from the technology LEF's table, taken at its widest parallel
# run, and the cut spacing of the adjacent-cut rule, so that no run length or
# neighbour count needs to be worked out here
CUT_SPACING = 290
# A jog may lengthen one Metal4 wire to reach a free track, and a link on
# Metal3 may add this much wire
MAX_EXTENSION = 5000
MAX_LINK = 20000
WIDE_SPACING = [(10000, 600), (390, 240), (0, 210)]
lines = []


def say(text):
    print(text)
    lines.append(text)


def um(value):
    return f"{value / dbu:.3f}"


def metal_spacing(box):
    width = min(box[2] - box[0], box[3] - box[1])
    return next(space for least, space in WIDE_SPACING if width >= least)


def overlap(first, second, gap):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap
            and first[1] < second[3] + gap and second[1] < first[3] + gap)


def instance_shapes(window, layers):
    """Pin and obstruction shapes of the instances in the window."""
    shapes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if not overlap((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window, 0):
            continue
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for item in boxes:
            layer = item.getTechLayer()
            if layer is not None and layer.getName() in layers:
                shapes.append((layer.getName(), antenna.placed_box(inst, item), None))
    return shapes


def special_shapes(window, layers):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    boxes = [(item.getTechLayer(), (x + item.xMin(), y + item.yMin(), x + item.xMax(), y + item.yMax()))
                             for item in via.getBoxes()]
                else:
                    boxes = [(sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))]
                for layer, box in boxes:
                    if layer is not None and layer.getName() in layers and overlap(box, window, 0):
                        shapes.append((layer.getName(), box, net.getName()))
    return shapes


def wire_bounds():
    """Each routed net's bounding box, from the coordinates in its wire's data.

    This OpenROAD's binding cannot return a wire's own box."""
    bounds = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        xs, ys = [], []
        for index in range(wire.length()):
            opcode = wire.getOpcode(index) & 0x1F
            if opcode == 4:
                xs.append(wire.getData(index))
            elif opcode == 5:
                ys.append(wire.getData(index))
        if xs and ys:
            bounds[net.getName()] = (min(xs) - 1000, min(ys) - 1000, max(xs) + 1000, max(ys) + 1000)
    return bounds


BOUNDS = wire_bounds()


def routed_shapes(window, layers):
    shapes = []
    for net in block.getNets():
        if net.getName() not in BOUNDS or not overlap(BOUNDS[net.getName()], window, 0):
            continue
        for item in antenna.decode_wire(net):
            for layer, box in antenna.item_shapes(item, db_tech, cuts=True):
                if layer in layers and overlap(box, window, 0):
                    shapes.append((layer, box, net.getName()))
    return shapes


def jog_is_clear(net_name, new_shapes, others):
    """No new shape comes closer to another net's shape than the layer allows,
    and no new cut comes closer to any other cut, its own net's too."""
    for layer, box in new_shapes:
        cut = layer.startswith("Via")
        for other_layer, other_box, other_net in others:
            if other_layer != layer:
                continue
            if cut:
                if other_box != box and overlap(box, other_box, CUT_SPACING):
                    return f"{layer} cut near {other_net or 'a cell'} at {um(other_box[0])} {um(other_box[1])}"
            elif other_net != net_name and overlap(box, other_box, metal_spacing(other_box)):
                return f"{layer} near {other_net or 'a cell'} at {um(other_box[0])} {um(other_box[1])}"
    return None


def extension(span, y):
    return span[0] - y if y < span[0] else y - span[1] if y > span[1] else 0


def metal4_span(graph, x, y):
    """The y range of the net's own Metal4 on the vertical line through (x, y)."""
    low = high = None
    for item in graph.items:
        if item["kind"] == "segment" and item["layer"] == "Metal4":
            (x0, y0, _), (x1, y1, _) = item["points"]
            if x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1):
                low = min(y0, y1) if low is None else min(low, y0, y1)
                high = max(y0, y1) if high is None else max(high, y0, y1)
    return (y, y) if low is None else (low, high)


def hop_candidates(graph, gate_index):
    """Metal5 hops that join the gate's Metal4 fragment to the driver's.

    Each is (gate end, driver end, the hop's own items if it serves this link
    alone, else an empty list)."""
    level = antenna.METALS.index("Metal4")
    gate_shapes = driver_shapes = None
    for shapes, terms in graph.fragments(level):
        if gate_index in terms:
            gate_shapes = set(shapes)
        if any(graph.terms[index]["diffusion"] > antenna.DIFFUSION_MIN_UM2 for index in terms):
            driver_shapes = set(shapes) if driver_shapes is None else driver_shapes | set(shapes)
    if driver_shapes is None:
        return []

    def side(point):
        x, y = point
        for index, (layer, box) in enumerate(graph.shapes):
            if layer == "Metal4" and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                if index in gate_shapes:
                    return "gate"
                if index in driver_shapes:
                    return "driver"
        return None

    via4 = [item for item in graph.items if item["kind"] == "via" and item["via"].getName().startswith("Via4")]
    candidates = []
    for first in via4:
        for second in via4:
            a, b = first["at"][:2], second["at"][:2]
            if a[1] != b[1] or side(a) != "gate" or side(b) != "driver":
                continue
            hop = [item for item in graph.items if item["kind"] == "segment" and item["layer"] == "Metal5"
                   and {item["points"][0][:2], item["points"][1][:2]} == {a, b}]
            others_at_ends = [item for item in graph.items if item["kind"] in ("segment", "rect") and item["layer"] == "Metal5"
                              and item not in hop and any(overlap(shape, (p[0], p[1], p[0], p[1]), 0)
                                                          for _, shape in antenna.item_shapes(item, db_tech) for p in (a, b))]
            own = hop + [first, second] if hop and not others_at_ends else []
            candidates.append((a, b, own))
    return sorted(candidates, key=lambda candidate: abs(candidate[0][0] - candidate[1][0]))


def try_items(net, graph, removed, new_items, others, where):
    """Write the edit if its shapes are clear and every gate of the net ends under the limit."""
    new_shapes = [shape for item in new_items for shape in antenna.item_shapes(item, db_tech, cuts=True)]
    blocked = jog_is_clear(net.getName(), new_shapes, others)
    if blocked:
        say(f"  {where} blocked: {blocked}")
        return None
    items = [item for item in graph.items if item not in removed] + new_items
    edited = antenna.NetGraph(net, items)
    after = edited.ratios()
    worst = max(ratios[-1] for ratios in after.values())
    if worst >= antenna.RATIO_LIMIT:
        say(f"  {where} leaves a ratio of {worst:.1f}")
        return None
    antenna.encode_wire(net, items)
    return edited


def neighbours(net, window, layers, removed=()):
    others = routed_shapes(window, layers) + special_shapes(window, layers) + instance_shapes(window, layers)
    removed_boxes = {box for item in removed for _, box in antenna.item_shapes(item, db_tech, cuts=True)}
    return [shape for shape in others if not (shape[2] == net.getName() and shape[1] in removed_boxes)]


def join_on_metal4(net, graph, gate_index):
    """A Metal3 jog between the two Metal4 wires that a Metal5 hop joins."""
    for gate_end, driver_end, hop in hop_candidates(graph, gate_index):
        gate_span = metal4_span(graph, *gate_end)
        driver_span = metal4_span(graph, *driver_end)
        low = min(gate_span[0], driver_span[0]) - MAX_EXTENSION
        high = max(gate_span[1], driver_span[1]) + MAX_EXTENSION
        tracks = sorted(range(low - low % TRACK_PITCH + TRACK_PITCH, high, TRACK_PITCH),
                        key=lambda y: (extension(gate_span, y) + extension(driver_span, y), abs(y - gate_end[1])))
        window = (min(gate_end[0], driver_end[0]) - 2000, low - 2000, max(gate_end[0], driver_end[0]) + 2000, high + 2000)
        others = neighbours(net, window, {"Metal3", "Via3", "Metal4"}, hop)
        own_vias = {item["at"][:2] for item in graph.items if item["kind"] == "via"
                    and item["via"].getName().startswith("Via3") and item not in hop}
        for y in tracks:
            if extension(gate_span, y) + extension(driver_span, y) > MAX_EXTENSION:
                continue
            vias_at = [x for x in (gate_end[0], driver_end[0]) if (x, y) not in own_vias]
            new_items = [{"kind": "segment", "layer": "Metal3", "type": "ROUTED",
                          "points": ((gate_end[0], y, None), (driver_end[0], y, None))}]
            for x in vias_at:
                new_items.append({"kind": "via", "layer": "Metal3", "at": (x, y, None), "via": VIA3,
                                  "tech": True, "type": "ROUTED"})
            for (x, _), span in ((gate_end, gate_span), (driver_end, driver_span)):
                if extension(span, y):
                    start = span[0] if y < span[0] else span[1]
                    new_items.append({"kind": "segment", "layer": "Metal4", "type": "ROUTED",
                                      "points": ((x, start, None), (x, y, None))})
            edited = try_items(net, graph, hop, new_items, others, f"jog at y {um(y)}")
            if edited is None:
                continue
            action = "replaces" if hop else "joins beside"
            say(f"  Metal3 jog from {um(gate_end[0])} to {um(driver_end[0])} at y {um(y)} {action} the Metal5 hop at "
                f"{um(gate_end[0])} {um(gate_end[1])}, new Via3 at x {', '.join(um(x) for x in vias_at) or 'none'}, "
                f"Metal4 lengthened by {um(extension(gate_span, y) + extension(driver_span, y))} um")
            return edited
    return None


def join_on_metal3(net, graph, gate_index):
    """The end of a Metal3 wire on the gate's side carried along its track to
    the driver's Metal2 column, and that Metal2 carried to the track."""
    level = antenna.METALS.index("Metal3")
    gate_shapes = driver_shapes = set()
    for shapes, terms in graph.fragments(level):
        if gate_index in terms:
            gate_shapes = set(shapes)
        elif any(graph.terms[index]["diffusion"] > antenna.DIFFUSION_MIN_UM2 for index in terms):
            driver_shapes |= set(shapes)

    def items_in(shapes, layer):
        found = []
        for item in graph.items:
            if item["kind"] == "segment" and item["layer"] == layer:
                box = antenna.item_shapes(item, db_tech)[0][1]
                if any(graph.shapes[index] == (layer, box) for index in shapes):
                    found.append(item)
        return found

    ends = {point[:2] for item in items_in(gate_shapes, "Metal3") for point in item["points"]}
    columns = [item["points"] for item in items_in(driver_shapes, "Metal2") if item["points"][0][0] == item["points"][1][0]]
    links = []
    for x_end, y_end in ends:
        for (x, y0, _), (_, y1, _) in columns:
            low, high = min(y0, y1), max(y0, y1)
            added = abs(x - x_end) + extension((low, high), y_end)
            if 0 < added <= MAX_LINK:
                links.append((added, (x_end, y_end), (x, low, high)))
    for added, (x_end, y_end), (x, low, high) in sorted(links):
        new_items = [{"kind": "segment", "layer": "Metal3", "type": "ROUTED",
                      "points": ((x_end, y_end, None), (x, y_end, None))},
                     {"kind": "via", "layer": "Metal2", "at": (x, y_end, None), "via": VIA2,
                      "tech": True, "type": "ROUTED"}]
        if extension((low, high), y_end):
            start = low if y_end < low else high
            new_items.append({"kind": "segment", "layer": "Metal2", "type": "ROUTED",
                              "points": ((x, start, None), (x, y_end, None))})
        window = (min(x, x_end) - 2000, min(low, y_end) - 2000, max(x, x_end) + 2000, max(high, y_end) + 2000)
        others = neighbours(net, window, {"Metal2", "Via2", "Metal3"})
        edited = try_items(net, graph, [], new_items, others, f"Metal3 link from {um(x_end)} {um(y_end)}")
        if edited is None:
            continue
        say(f"  Metal3 from {um(x_end)} to {um(x)} at y {um(y_end)}, Via2 at {um(x)} {um(y_end)}, "
            f"driver's Metal2 lengthened by {um(extension((low, high), y_end))} um")
        return edited
    return None


def fix_net(net, gate_iterm):
    graph = antenna.NetGraph(net)
    gate_index = next(index for index, term in enumerate(graph.terms) if term["iterm"] == gate_iterm)
    before = graph.ratios()
    say(f"net {net.getName()}")
    for index, ratios in before.items():
        say(f"  before {graph.terms[index]['name']}: {ratios[-1]:.1f}, driver joins on {antenna.METALS[graph.join_level(index)]}")

    # The driver must join at or below the metal where the gate's ratio grows
    # past half the limit
    collects = next(level for level, ratio in enumerate(before[gate_index]) if ratio > antenna.RATIO_LIMIT / 2)
    say(f"  the gate collects on {antenna.METALS[collects]}")
    edited = None
    if collects <= antenna.METALS.index("Metal3"):
        edited = join_on_metal3(net, graph, gate_index)
    else:
        edited = join_on_metal4(net, graph, gate_index)
    if edited is None:
        say("  no free track joins the driver low enough: left as it is")
        return False
    for index, ratios in edited.ratios().items():
        say(f"  after {edited.terms[index]['name']}: {ratios[-1]:.1f}, driver joins on "
            f"{antenna.METALS[edited.join_level(index)]}")
    return True


marked = antenna.marked_pins(block, args.lyrdb)
say(f"{sum(len(entry['markers']) for entry in marked.values())} marked gate polygons on {len(marked)} nets")
fixed = 0
for (net_name, inst_name, pin_name), entry in sorted(marked.items()):
    say(f"gate {inst_name}/{pin_name}")
    fixed += fix_net(entry["net"], entry["iterm"])

design.writeDb(f"{args.out}.odb")
design.evalTclString(f"write_def {args.out}.def")
say(f"{fixed} of {len(marked)} nets joined below Metal5")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(0 if fixed == len(marked) else 1)
