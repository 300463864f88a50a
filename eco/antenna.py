"""Antenna ratios of routed nets as the strict reading of the kit's deck counts them.

A gate's metal on layer L counts only while the layers up to L do not yet join
the gate to a driver's diffusion. We rebuild each net from its routed wire in
the database: segments at the layer's width, via pads, and the cells' pin
shapes on Metal1. Gate and diffusion areas come from the cells' LEF.
"""

import xml.etree.ElementTree as ElementTree

import odb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_LIMIT = 200.0
# The deck counts a diffusion as protecting only above this area (um2)
DIFFUSION_MIN_UM2 = 0.16


def metal_level(layer_name):
    return METALS.index(layer_name) if layer_name in METALS else None


def union_area(boxes):
    """Area of the union of axis-aligned boxes, by coordinate compression."""
    if not boxes:
        return 0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def placed_box(inst, box):
    """A master's box in the block's coordinates, for the orientations of rows."""
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    origin_x, origin_y = inst.getLocation()
    return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


def decode_wire(net):
    """The routed wire as a flat list of items, in the order the encoder wrote them.

    Each item is a dict with 'kind' (segment, via, rect), 'layer' and its points.
    The detailed router writes every segment and via as a path of its own, which
    is what the ECO needs to edit a net and write it back.
    """
    wire = net.getWire()
    items = []
    if wire is None:
        return items

    # This OpenROAD's binding gives no patch offsets through the decoder, so
    # they are read from the wire's own data, where each patch is an opcode and
    # three operands.
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            last = None
            continue
        if opcode == odb.dbWireDecoder.JUNCTION:
            raise RuntimeError(f"{net.getName()}: junctions are not handled")
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                point = (x, y, None)
            else:
                point = tuple(decoder.getPoint_ext()[:3])
            if last is not None:
                items.append({"kind": "segment", "layer": layer.getName(), "points": (last, point),
                              "type": wire_type})
            last = point
            continue
        if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            items.append({"kind": "via", "layer": layer.getName(), "at": last, "via": via,
                          "tech": opcode == odb.dbWireDecoder.TECH_VIA, "type": wire_type})
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            continue
        if opcode == odb.dbWireDecoder.RECT:
            items.append({"kind": "rect", "layer": layer.getName(), "at": last, "offsets": rects.pop(0),
                          "type": wire_type})
            continue
        if opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        raise RuntimeError(f"{net.getName()}: wire opcode {opcode} is not handled")
    if rects:
        raise RuntimeError(f"{net.getName()}: {len(rects)} patches not matched")
    return items


def encode_wire(net, items):
    """Write the items back as the net's wire, each as a path of its own."""
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    tech = net.getBlock().getDataBase().getTech()

    def add_point(point):
        if point[2] is None:
            encoder.addPoint(point[0], point[1])
        else:
            encoder.addPoint(point[0], point[1], point[2])

    for item in items:
        encoder.newPath(tech.findLayer(item["layer"]), item["type"])
        if item["kind"] == "segment":
            for point in item["points"]:
                add_point(point)
        elif item["kind"] == "via":
            add_point(item["at"])
            if item["tech"]:
                encoder.addTechVia(item["via"])
            else:
                encoder.addVia(item["via"])
        else:
            add_point(item["at"])
            encoder.addRect(*item["offsets"])
    encoder.end()


def item_shapes(item, tech, cuts=False):
    """Metal shapes of one wire item as (layer, box) pairs, with a via's cut where asked."""
    if item["kind"] == "segment":
        layer = tech.findLayer(item["layer"])
        half = layer.getWidth() // 2
        (x0, y0, ext0), (x1, y1, ext1) = item["points"]
        ext0 = half if ext0 is None else ext0
        ext1 = half if ext1 is None else ext1
        if (x0, y0) > (x1, y1):
            x0, y0, ext0, x1, y1, ext1 = x1, y1, ext1, x0, y0, ext0
        if x0 == x1:
            return [(item["layer"], (x0 - half, y0 - ext0, x0 + half, y1 + ext1))]
        return [(item["layer"], (x0 - ext0, y0 - half, x1 + ext1, y0 + half))]
    if item["kind"] == "rect":
        x, y = item["at"][:2]
        dx0, dy0, dx1, dy1 = item["offsets"]
        return [(item["layer"], (x + dx0, y + dy0, x + dx1, y + dy1))]
    x, y = item["at"][:2]
    shapes = []
    for box in item["via"].getBoxes():
        box_layer = box.getTechLayer()
        if box_layer is not None and (box_layer.getType() == "ROUTING" or cuts):
            shapes.append((box_layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return shapes


def pin_terms(net):
    """Each instance pin of the net with its Metal1 shapes, gate area and diffusion area (um2)."""
    terms = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        model = mterm.getDefaultAntennaModel()
        gate = sum(area for area, _ in model.getGateArea()) if model else 0.0
        diffusion = sum(area for area, _ in mterm.getDiffArea())
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal1":
                    boxes.append(placed_box(iterm.getInst(), box))
        terms.append({"iterm": iterm, "name": f"{iterm.getInst().getName()}/{mterm.getName()}",
                      "gate": gate, "diffusion": diffusion, "boxes": boxes})
    return terms


class NetGraph:
    """A routed net as metal shapes and the vias that join them."""

    def __init__(self, net, items=None):
        self.net = net
        tech = net.getBlock().getDataBase().getTech()
        self.dbu = net.getBlock().getDbUnitsPerMicron()
        self.items = decode_wire(net) if items is None else items
        self.shapes = []
        self.via_links = []
        for item in self.items:
            shapes = item_shapes(item, tech)
            first = len(self.shapes)
            self.shapes.extend(shapes)
            if item["kind"] == "via" and len(shapes) == 2:
                self.via_links.append((first, first + 1))
        self.terms = pin_terms(net)

    def fragments(self, level):
        """Fragments of the net as the layers up to METALS[level] join them.

        Returns a list of (shape indices, term indices)."""
        shown = [index for index, (layer, _) in enumerate(self.shapes) if metal_level(layer) <= level]
        parent = {index: index for index in shown}
        for index, _ in enumerate(self.terms):
            parent[("term", index)] = ("term", index)

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def join(first, second):
            root_first, root_second = find(first), find(second)
            if root_first != root_second:
                parent[root_first] = root_second

        for position, first in enumerate(shown):
            for second in shown[position + 1:]:
                if self.shapes[first][0] == self.shapes[second][0] and touches(self.shapes[first][1], self.shapes[second][1]):
                    join(first, second)
        for first, second in self.via_links:
            if first in parent and second in parent:
                join(first, second)
        for term_index, term in enumerate(self.terms):
            for shape_index in shown:
                layer, box = self.shapes[shape_index]
                if layer == "Metal1" and any(touches(box, pin) for pin in term["boxes"]):
                    join(("term", term_index), shape_index)
        groups = {}
        for node in parent:
            groups.setdefault(find(node), []).append(node)
        result = []
        for nodes in groups.values():
            shapes = [node for node in nodes if not isinstance(node, tuple)]
            terms = [node[1] for node in nodes if isinstance(node, tuple)]
            result.append((shapes, terms))
        return result

    def ratios(self):
        """Cumulative ratio on every metal for each gate pin: {term index: [ratio per level]}."""
        gates = [index for index, term in enumerate(self.terms) if term["gate"] > 0]
        cumulative = {index: [] for index in gates}
        running = {index: 0.0 for index in gates}
        square = self.dbu * self.dbu
        for level, layer_name in enumerate(METALS):
            for shapes, terms in self.fragments(level):
                gate_area = sum(self.terms[index]["gate"] for index in terms)
                if gate_area == 0:
                    continue
                diffusion = sum(self.terms[index]["diffusion"] for index in terms)
                boxes = [self.shapes[index][1] for index in shapes if self.shapes[index][0] == layer_name]
                if layer_name == "Metal1":
                    boxes += [box for index in terms for box in self.terms[index]["boxes"]]
                metal = union_area(boxes) / square
                ratio = 0.0 if diffusion > DIFFUSION_MIN_UM2 else metal / gate_area
                for index in terms:
                    if index in running:
                        running[index] += ratio
            for index in gates:
                cumulative[index].append(running[index])
        return cumulative

    def join_level(self, term_index):
        """The lowest metal at which the pin's fragment reaches a diffusion that counts."""
        for level in range(len(METALS)):
            for shapes, terms in self.fragments(level):
                if term_index in terms:
                    if sum(self.terms[index]["diffusion"] for index in terms) > DIFFUSION_MIN_UM2:
                        return level
        return None

    def layer_lengths(self):
        lengths = {}
        for item in self.items:
            if item["kind"] == "segment":
                (x0, y0, _), (x1, y1, _) = item["points"]
                lengths[item["layer"]] = lengths.get(item["layer"], 0) + (abs(x1 - x0) + abs(y1 - y0)) / self.dbu
        return lengths


def read_markers(lyrdb):
    """Gate polygons that the strict deck marks, as {box in um: [rules]}."""
    root = ElementTree.parse(lyrdb).getroot()
    markers = {}
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        text = item.find("values")[0].text
        if not text.startswith("polygon: ("):
            raise RuntimeError(f"{lyrdb}: marker not read: {text}")
        points = [tuple(float(value) for value in pair.split(",")) for pair in text[len("polygon: ("):-1].split(";")]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        markers.setdefault((min(xs), min(ys), max(xs), max(ys)), []).append(rule)
    return markers


def marked_pins(block, lyrdb):
    """For each marked gate polygon, the cell pin whose net carries the highest strict ratio.

    A marker gives only the gate's polygon, so of the inputs of the cell under it
    we take the one that the strict reading judges worst."""
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for box, rules in sorted(read_markers(lyrdb).items()):
        x = int((box[0] + box[2]) / 2 * dbu)
        y = int((box[1] + box[3]) / 2 * dbu)
        cells = [inst for inst in block.getInsts()
                 if inst.getBBox().xMin() <= x <= inst.getBBox().xMax()
                 and inst.getBBox().yMin() <= y <= inst.getBBox().yMax()
                 and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
        if len(cells) != 1:
            raise RuntimeError(f"marker at {box} lies in {len(cells)} cells")
        best = None
        for iterm in cells[0].getITerms():
            net = iterm.getNet()
            if net is None or iterm.getIoType() != "INPUT" or net.getSigType() != "SIGNAL":
                continue
            graph = NetGraph(net)
            for index, ratios in graph.ratios().items():
                if graph.terms[index]["iterm"] == iterm and (best is None or ratios[-1] > best[2]):
                    best = (net, iterm, ratios[-1])
        if best is None:
            raise RuntimeError(f"marker at {box}: no routed input under it")
        key = (best[0].getName(), best[1].getInst().getName(), best[1].getMTerm().getName())
        found.setdefault(key, {"net": best[0], "iterm": best[1], "markers": []})["markers"].append((box, rules))
    return found
