import argparse
import csv
import heapq
import json
import math
import os
import re
import time
import tomllib

import odb
from script_io import Buckets, failer, finish

METALS = ("TopMetal1", "TopMetal2")
FEED_CUT = "TopVia1"
FEED_BELOW = "Metal5"
STRAP_CUT = "TopVia2"
BUCKET_UM = 50.0
MERGE_DBU = 10
RESIDUAL = 1e-6
BALANCE = 1e-3
COLUMNS = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]
started = time.time()


fail = failer("MERGED GRID")


# ARGUMENTS
parser = argparse.ArgumentParser(prog="openroad -python scripts/check_merged_grid.py")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--top-odb")
parser.add_argument("--top-def")
parser.add_argument("--top-lef", action="append", default=[], help="cell or block LEF, read with --top-def")
parser.add_argument("--part-odb")
parser.add_argument("--part-def")
parser.add_argument("--part-lef", action="append", default=[], help="cell or macro LEF, read with --part-def")
parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder, with ir/NET.current.csv")
parser.add_argument("--part-signoff", required=True, help="the partition's, with ir/NET.current.csv and report.json")
parser.add_argument("--taps", required=True, help="TOML with sources.NET, at the top or under [power]")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--bar", type=float, required=True, help="fraction of the DC limit")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--grid-share", type=float, required=True, help="% of the supply for the upper grid")
parser.add_argument("--total", type=float, required=True, help="% of the supply with the partition's own drop")
parser.add_argument("--worst", type=int, default=3, help="items listed per layer and level")
parser.add_argument("--report", required=True)
args = parser.parse_args()
if (args.top_odb is None) == (args.top_def is None) or (args.part_odb is None) == (args.part_def is None):
    fail("give exactly one of --top-odb and --top-def, and one of --part-odb and --part-def")
if not (args.scale > 0 and 0 < args.bar <= 1 and args.volts > 0 and 0 < args.grid_share <= args.total):
    fail("scale, bar, volts or drop shares out of range")

# KIT FIGURES
# Sheet and cut resistances are the technology LEF's RESISTANCE entries, as in sign-off's IR
# analysis. A cut's DC limit is taken per cut, as in the current density check.
if not os.path.isfile(args.tech_lef):
    fail(f"no technology LEF at {args.tech_lef}")
with open(args.tech_lef) as stream:
    lef_text = re.sub(r"#[^\n]*", "", stream.read())
ohms = {}
limits = {}
for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", lef_text, re.M | re.S):
    name, body = match.groups()
    if name not in METALS + (FEED_CUT, STRAP_CUT):
        continue
    resistance = re.findall(r"\bRESISTANCE\s+(?:RPERSQ\s+)?([-+0-9.eE]+)\s*;", body)
    density = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)\s*;", body)
    if len(resistance) == 1 and float(resistance[0]) > 0:
        ohms[name] = float(resistance[0])
    if len(density) == 1 and float(density[0]) > 0:
        limits[name] = float(density[0])
for name in METALS + (FEED_CUT, STRAP_CUT):
    if name not in ohms or name not in limits:
        fail(f"{name} lacks one RESISTANCE or one DCCURRENTDENSITY AVERAGE in {args.tech_lef}")


# DATABASES
def load(odb_path, def_path, lefs, level):
    db = odb.dbDatabase.create()
    if odb_path:
        if not os.path.isfile(odb_path):
            fail(f"no {level} database at {odb_path}")
        odb.read_db(db, odb_path)
    else:
        seen = {os.path.realpath(args.tech_lef)}
        odb.read_lef(db, args.tech_lef)
        for path in lefs:
            if not os.path.isfile(path):
                fail(f"no LEF at {path}")
            if os.path.realpath(path) not in seen:
                seen.add(os.path.realpath(path))
                odb.read_lef(db, path)
        if not os.path.isfile(def_path):
            fail(f"no {level} DEF at {def_path}")
        odb.read_def(db.getTech(), def_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"the {level} database holds no block")
    return db, db.getChip().getBlock()


top_db, top = load(args.top_odb, args.top_def, args.top_lef, "top")
part_db, part = load(args.part_odb, args.part_def, args.part_lef, "partition")
dbu = top.getDbUnitsPerMicron()
if part.getDbUnitsPerMicron() != dbu:
    fail(f"the partition has {part.getDbUnitsPerMicron()} units a micron, the top {dbu}")
bucket = int(BUCKET_UM * dbu)
copies = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == part.getName()),
                key=lambda inst: inst.getName())
if not copies:
    fail(f"the top {top.getName()} holds no instance of {part.getName()}")
for inst in copies:
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")


def um(value):
    return value / dbu


def place(x, y):
    return f"({um(x):.3f}, {um(y):.3f})"


# The solver merges nodes closer than its node pitch (10 um, or ten track pitches below that),
# so a via's current can be listed up to that far from the via.
def node_pitch(tech, layer):
    return min(10 * dbu, 10 * max(tech.findLayer(layer).getPitch(), 1))


reach = max(node_pitch(top_db.getTech(), FEED_BELOW), node_pitch(top_db.getTech(), "TopMetal1"))


# SHAPES
class Wire:
    __slots__ = ("layer", "x0", "y0", "x1", "y1", "owner", "horizontal", "width", "nodes")

    def __init__(self, layer, x0, y0, x1, y1, owner):
        self.layer, self.x0, self.y0, self.x1, self.y1, self.owner = layer, x0, y0, x1, y1, owner
        self.horizontal = x1 - x0 >= y1 - y0
        self.width = y1 - y0 if self.horizontal else x1 - x0
        self.nodes = {}

    def position(self, x, y):
        return min(max(x, self.x0), self.x1) if self.horizontal else min(max(y, self.y0), self.y1)

    def point(self, position):
        middle = (self.y0 + self.y1) // 2 if self.horizontal else (self.x0 + self.x1) // 2
        return (position, middle) if self.horizontal else (middle, position)

    def label(self):
        where = f"y {um((self.y0 + self.y1) / 2):.2f}" if self.horizontal else f"x {um((self.x0 + self.x1) / 2):.2f}"
        return f"{self.owner} {self.layer} at {where}, {um(self.width):.2f} um"


class Via:
    __slots__ = ("cut", "cuts", "x", "y", "x0", "y0", "x1", "y1", "pads", "owner", "milliamperes", "rows")

    def __init__(self, cut, cuts, x, y, pads, owner):
        self.cut, self.cuts, self.x, self.y, self.pads, self.owner = cut, cuts, x, y, pads, owner
        boxes = list(pads.values())
        self.x0, self.y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        self.x1, self.y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        self.milliamperes = 0.0
        self.rows = 0


def mapped(transform, x0, y0, x1, y1):
    if transform is None:
        return x0, y0, x1, y1
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def mapped_point(transform, x, y):
    if transform is None:
        return x, y
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


# Wires are the special wires and block pins on the two top metals, each rectangle once. Vias
# are the special wires' TopVia1 and TopVia2, with their pads on each metal.
def read_net(block, net_name, level):
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{net_name} is no supply net of the {level} {block.getName()}")
    tech = block.getDataBase().getTech()
    rectangles = set()
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                if box.getTechLayer().getName() in METALS:
                    rectangles.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = {}
            pads = {}
            for part_box in via.getBoxes():
                layer = part_box.getTechLayer().getName()
                if tech.findLayer(layer).getType() == "CUT":
                    cuts[layer] = cuts.get(layer, 0) + 1
                    continue
                old = pads.get(layer, (math.inf, math.inf, -math.inf, -math.inf))
                pads[layer] = (min(old[0], part_box.xMin() + x), min(old[1], part_box.yMin() + y),
                               max(old[2], part_box.xMax() + x), max(old[3], part_box.yMax() + y))
            for cut, below, above in ((FEED_CUT, FEED_BELOW, "TopMetal1"), (STRAP_CUT, "TopMetal1", "TopMetal2")):
                if cut in cuts:
                    if below not in pads or above not in pads:
                        fail(f"{level} via {via.getName()} at {place(x, y)} lacks a pad on {below} or {above}")
                    vias.append((cut, cuts[cut], x, y, pads))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in METALS:
                    rectangles.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(rectangles), vias


# CURRENTS
# Each current file row from Metal5 to TopMetal1 goes to the nearest TopVia1 of the level within
# the solver's node pitch. A via takes the sum of its rows.
def read_feeds(path, vias, level):
    if not os.path.isfile(path):
        fail(f"no current file at {path}")
    grid = Buckets(bucket)
    feeds = [Via(cut, cuts, x, y, pads, level) for cut, cuts, x, y, pads in vias if cut == FEED_CUT]
    for via in feeds:
        grid.insert(FEED_CUT, via)
    strays = []
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != len(COLUMNS) or not all(
                cell.strip().startswith(column) for cell, column in zip(header, COLUMNS)):
            fail(f"{path}: the header is not {','.join(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                layers = {row[0].strip(), row[3].strip()}
                x0, y0, x1, y1 = (round(float(row[column]) * dbu) for column in (1, 2, 4, 5))
                amperes = float(row[6])
                if not math.isfinite(amperes) or amperes < 0:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{line}: unreadable line '{','.join(row)}'")
            rows += 1
            if layers != {FEED_BELOW, "TopMetal1"}:
                continue
            best = None
            for via in grid.nearby(FEED_CUT, min(x0, x1) - reach, min(y0, y1) - reach,
                              max(x0, x1) + reach, max(y0, y1) + reach):
                distance = min(math.hypot(max(via.x0 - x, 0, x - via.x1), max(via.y0 - y, 0, y - via.y1))
                               for x, y in ((x0, y0), (x1, y1)))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, via)
            if best is None:
                strays.append(f"{level} {FEED_BELOW} to TopMetal1 current at {place(x0, y0)} meets no {FEED_CUT} "
                              f"({path}:{line})")
                continue
            best[1].milliamperes += amperes * 1000.0 * args.scale
            best[1].rows += 1
    if rows == 0:
        fail(f"{path} holds no segment")
    return [via for via in feeds if via.rows > 0], strays


# Each partition's own worst drop, from its sign-off report, in % at the sign-off currents.
def own_drops():
    path = os.path.join(args.part_signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["ir"]["items"]
        found = {}
        for item in items:
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            if match:
                found[match.group(1)] = float(re.match(r"\s*([-+0-9.eE]+)\s*%", item["text"]).group(1))
    except (OSError, ValueError, KeyError, TypeError, AttributeError):
        fail(f"{path} holds no readable ir check")
    for net_name in args.nets:
        if net_name not in found:
            fail(f"{path} has no drop for {net_name}")
    return found


# TAPS
if not os.path.isfile(args.taps):
    fail(f"no tap file at {args.taps}")
try:
    with open(args.taps, "rb") as stream:
        tap_data = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.taps}: {error}")
tap_table = tap_data.get("power", {}).get("sources") or tap_data.get("sources")
if not isinstance(tap_table, dict):
    fail(f"{args.taps} holds no sources table")
taps = {}
for net_name in args.nets:
    points = tap_table.get(net_name)
    try:
        taps[net_name] = [(str(layer), round(float(x) * dbu), round(float(y) * dbu)) for layer, x, y in points]
    except (TypeError, ValueError):
        fail(f"{args.taps}: sources.{net_name} is not a list of [layer, x, y]")
    if not taps[net_name]:
        fail(f"{args.taps}: no tap for {net_name}")
own = own_drops()


# SOLVER
# Direct elimination in minimum degree order on the conductance matrix, with the taps held at
# zero drop. The unknowns are drops, so a load is a positive current into its node.
def solve(count, edges, fixed, load):
    adjacency = [dict() for _ in range(count)]
    diagonal = [0.0] * count
    for a, b, conductance in edges:
        if a == b:
            continue
        diagonal[a] += conductance
        diagonal[b] += conductance
        if not fixed[a] and not fixed[b]:
            adjacency[a][b] = adjacency[a].get(b, 0.0) + conductance
            adjacency[b][a] = adjacency[b].get(a, 0.0) + conductance
    original = [dict(row) for row in adjacency]
    original_diagonal = list(diagonal)
    rhs = list(load)
    unknown = [node for node in range(count) if not fixed[node] and diagonal[node] > 0]
    heap = [(len(adjacency[node]), node) for node in unknown]
    heapq.heapify(heap)
    done = [False] * count
    steps = []
    while heap:
        degree, node = heapq.heappop(heap)
        if done[node]:
            continue
        if degree != len(adjacency[node]):
            heapq.heappush(heap, (len(adjacency[node]), node))
            continue
        done[node] = True
        items = list(adjacency[node].items())
        pivot = diagonal[node]
        for neighbour, conductance in items:
            row = adjacency[neighbour]
            del row[node]
            factor = conductance / pivot
            rhs[neighbour] += factor * rhs[node]
            diagonal[neighbour] -= factor * conductance
            for other, other_conductance in items:
                if other != neighbour:
                    row[other] = row.get(other, 0.0) + factor * other_conductance
            heapq.heappush(heap, (len(row), neighbour))
        steps.append((node, items, pivot, rhs[node]))
    drop = [0.0] * count
    for node, items, pivot, value in reversed(steps):
        drop[node] = (value + sum(conductance * drop[other] for other, conductance in items)) / pivot
    residual = 0.0
    for node in unknown:
        balance = original_diagonal[node] * drop[node] - load[node]
        balance -= sum(conductance * drop[other] for other, conductance in original[node].items())
        residual = max(residual, abs(balance))
    return drop, residual


# NETWORK
class Item:
    __slots__ = ("layer", "kind", "a", "b", "conductance", "capacity", "label", "level", "milliamperes")

    def __init__(self, layer, kind, a, b, conductance, capacity, label, owner):
        self.layer, self.kind, self.a, self.b = layer, kind, a, b
        self.conductance, self.capacity, self.label = conductance, capacity, label
        self.level = "top" if owner == "top" else "partitions"
        self.milliamperes = 0.0


def analyse(net_name):
    problems = []
    notes = []
    wires = []
    wire_grid = Buckets(bucket)
    transforms = [("top", None)] + [(inst.getName(), inst.getTransform()) for inst in copies]

    # wires and vias of both levels
    top_rectangles, top_vias = read_net(top, net_name, "top")
    part_rectangles, part_vias = read_net(part, net_name, "partition")
    for owner, transform in transforms:
        for layer, *box in (top_rectangles if transform is None else part_rectangles):
            wire = Wire(layer, *mapped(transform, *box), owner)
            wires.append(wire)
            wire_grid.insert(layer, wire)

    top_feeds, strays = read_feeds(os.path.join(args.top_signoff, "ir", f"{net_name}.current.csv"), top_vias, "top")
    part_feeds, part_strays = read_feeds(os.path.join(args.part_signoff, "ir", f"{net_name}.current.csv"),
                                         part_vias, "partition")
    problems.extend(strays + part_strays)

    parent = []

    def new_node():
        parent.append(len(parent))
        return len(parent) - 1

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[b] = a

    def node_on(wire, x, y):
        position = wire.position(x, y)
        if position not in wire.nodes:
            wire.nodes[position] = new_node()
        return wire.nodes[position]

    def landing(layer, box):
        best = None
        for wire in wire_grid.nearby(layer, *box):
            width = min(box[2], wire.x1) - max(box[0], wire.x0)
            height = min(box[3], wire.y1) - max(box[1], wire.y0)
            if width >= 0 and height >= 0 and (best is None or width * height > best[0]):
                best = (width * height, wire)
        return None if best is None else best[1]

    # Overlapping or abutting wires of one layer are joined at the middle of their overlap.
    for wire in wires:
        for other in wire_grid.nearby(wire.layer, wire.x0, wire.y0, wire.x1, wire.y1):
            if id(other) <= id(wire):
                continue
            x0, y0 = max(wire.x0, other.x0), max(wire.y0, other.y0)
            x1, y1 = min(wire.x1, other.x1), min(wire.y1, other.y1)
            if x0 <= x1 and y0 <= y1:
                x, y = (x0 + x1) // 2, (y0 + y1) // 2
                union(node_on(wire, x, y), node_on(other, x, y))

    items = []
    load_at = {}
    owner_nodes = {}
    landed = {owner: 0 for owner, _ in transforms}

    # strap vias
    for owner, transform in transforms:
        for cut, cuts, x, y, pads in (top_vias if transform is None else part_vias):
            if cut != STRAP_CUT:
                continue
            x, y = mapped_point(transform, x, y)
            ends = []
            for layer in ("TopMetal1", "TopMetal2"):
                wire = landing(layer, mapped(transform, *pads[layer]))
                if wire is None:
                    problems.append(f"{owner} {STRAP_CUT} at {place(x, y)} meets no {layer} wire")
                    break
                ends.append((wire, node_on(wire, x, y)))
            if len(ends) < 2:
                continue
            landed[ends[0][0].owner] += 1
            items.append(Item(STRAP_CUT, "via", ends[0][1], ends[1][1], cuts / ohms[STRAP_CUT], cuts * limits[STRAP_CUT],
                              f"{place(x, y)}, {cuts} cuts, {ends[0][0].owner} to {ends[1][0].owner}",
                              ends[0][0].owner))

    # feed vias, the loads
    injected = {}
    for owner, transform in transforms:
        for via in (top_feeds if transform is None else part_feeds):
            x, y = mapped_point(transform, via.x, via.y)
            wire = landing("TopMetal1", mapped(transform, *via.pads["TopMetal1"]))
            if wire is None:
                problems.append(f"{owner} {FEED_CUT} at {place(x, y)} with {via.milliamperes:.4f} mA meets no "
                                f"TopMetal1 wire")
                continue
            node = node_on(wire, x, y)
            load_at[node] = load_at.get(node, 0.0) + via.milliamperes
            owner_nodes.setdefault(owner, []).append(node)
            injected[owner] = injected.get(owner, 0.0) + via.milliamperes
            item = Item(FEED_CUT, "feed", node, node, 0.0, via.cuts * limits[FEED_CUT],
                        f"{place(x, y)}, {via.cuts} cuts, {owner}", owner)
            item.milliamperes = via.milliamperes
            items.append(item)

    # Each tap is one node where it lands, where sign-off holds a square as wide as the wire.
    tap_nodes = []
    for layer, x, y in taps[net_name]:
        wire = landing(layer, (x, y, x, y)) if layer in METALS else None
        if wire is None:
            problems.append(f"tap {net_name} {layer} {place(x, y)} lands on no wire of the upper grid")
            continue
        tap_nodes.append((layer, x, y, node_on(wire, x, y)))

    # Nodes of one wire closer than 10 database units are one node.
    for wire in wires:
        positions = sorted(wire.nodes)
        for before, after in zip(positions, positions[1:]):
            if after - before < MERGE_DBU:
                union(wire.nodes[before], wire.nodes[after])

    # strap segments
    for wire in wires:
        positions = sorted(wire.nodes)
        sheet = ohms[wire.layer]
        for before, after in zip(positions, positions[1:]):
            if after - before < MERGE_DBU:
                continue
            conductance = wire.width / (sheet * (after - before))
            start, end = wire.point(before), wire.point(after)
            items.append(Item(wire.layer, "wire", wire.nodes[before], wire.nodes[after], conductance,
                              um(wire.width) * limits[wire.layer],
                              f"{place(*start)} to {place(*end)}, {wire.label()}", wire.owner))

    # compact numbering
    index = {}
    for node in range(len(parent)):
        index.setdefault(find(node), len(index))
    count = len(index)
    if count == 0:
        fail(f"{net_name} has no via or tap on the upper grid")
    for item in items:
        item.a, item.b = index[find(item.a)], index[find(item.b)]
    load = [0.0] * count
    for node, milliamperes in load_at.items():
        load[index[find(node)]] += milliamperes / 1000.0
    fixed = [False] * count
    for position, (layer, x, y, node) in enumerate(tap_nodes):
        tap_nodes[position] = (layer, x, y, index[find(node)])
        fixed[tap_nodes[position][3]] = True
    for owner in owner_nodes:
        owner_nodes[owner] = [index[find(node)] for node in owner_nodes[owner]]

    # pieces
    piece = list(range(count))

    def root(node):
        while piece[node] != node:
            piece[node] = piece[piece[node]]
            node = piece[node]
        return node

    conductive = [item for item in items if item.kind != "feed"]
    for item in conductive:
        a, b = root(item.a), root(item.b)
        if a != b:
            piece[b] = a
    fed = {root(node) for _, _, _, node in tap_nodes}
    stranded = {}
    for node in range(count):
        if load[node] > 0 and root(node) not in fed:
            stranded[root(node)] = stranded.get(root(node), 0.0) + load[node]
    for milliamperes in stranded.values():
        problems.append(f"a piece of the network with no tap draws {1000 * milliamperes:.4f} mA")
    idle = len({root(node) for node in range(count)} - fed - set(stranded))
    if idle:
        notes.append(f"{idle} pieces with neither tap nor load are left out")
    grounded = [root(node) in fed for node in range(count)]

    drop, residual = solve(count, [(item.a, item.b, item.conductance) for item in conductive
                                   if grounded[item.a] and grounded[item.b]],
                           fixed, [load[node] if grounded[node] else 0.0 for node in range(count)])
    total = sum(load[node] for node in range(count) if grounded[node])
    if not residual <= RESIDUAL * max(total, 1e-12):
        problems.append(f"the solve did not converge: residual {residual:.3e} A against {total:.3e} A of load")
    for item in conductive:
        item.milliamperes = abs(drop[item.a] - drop[item.b]) * item.conductance * 1000.0

    # tap currents and balance
    tap_currents = []
    for layer, x, y, node in tap_nodes:
        milliamperes = 1000.0 * load[node]
        for item in conductive:
            if node in (item.a, item.b):
                other = item.b if item.a == node else item.a
                milliamperes += 1000.0 * item.conductance * (drop[other] - drop[node])
        tap_currents.append((layer, x, y, milliamperes))
    fed_total = sum(entry[3] for entry in tap_currents)
    injected_total = sum(injected.values())
    balance = abs(fed_total - injected_total) / injected_total if injected_total > 0 else math.inf
    if not balance <= BALANCE:
        problems.append(f"the taps give {fed_total:.4f} mA for {injected_total:.4f} mA of load")

    # drops at the feed vias
    worst_node = max(range(count), key=lambda node: drop[node] if grounded[node] else -1.0)
    owners = []
    for owner, _ in transforms:
        nodes = [node for node in owner_nodes.get(owner, []) if grounded[node]]
        if not nodes:
            owners.append((owner, injected.get(owner, 0.0), None, None))
            continue
        node = max(nodes, key=lambda node: drop[node])
        owners.append((owner, injected.get(owner, 0.0), drop[node], node))

    return {"problems": problems, "notes": notes, "items": items, "count": count, "taps": tap_currents,
            "injected": injected_total, "fed": fed_total, "balance": balance, "residual": residual,
            "worst": drop[worst_node], "worst_node": worst_node, "owners": owners, "landed": landed,
            "wires": wires, "index": index, "find": find}


def node_place(result, node):
    for wire in result["wires"]:
        for position, raw in wire.nodes.items():
            if result["index"][result["find"](raw)] == node:
                return f"{place(*wire.point(position))} on {wire.label()}"
    return "at no wire"


# REPORT
lines = [f"Merged upper grid of {top.getName()} and its {len(copies)} copies of {part.getName()} "
         f"({', '.join(f'{inst.getName()} {inst.getOrient()}' for inst in copies)}),",
         f"at {args.scale:g} times the currents of {args.top_signoff} and {args.part_signoff}, "
         f"fed at {args.taps} only.",
         f"Top: {args.top_odb or args.top_def}. Partition: {args.part_odb or args.part_def}.",
         "Resistance from RESISTANCE in the technology LEF: "
         + ", ".join(f"{name} {ohms[name]:g} ohm/sq" for name in METALS) + ", "
         + ", ".join(f"{name} {ohms[name]:g} ohm a cut" for name in (FEED_CUT, STRAP_CUT)) + ".",
         f"Drops are at the top of each {FEED_CUT}, in % of {args.volts:g} V. The upper grid may take "
         f"{args.grid_share:g}%, and with a partition's own drop, scaled likewise, {args.total:g}%.",
         "The top's own cells are judged by the upper grid's share alone, since their drop below TopMetal1",
         "is in the top's own sign-off run.",
         f"Current density against {100 * args.bar:.0f}% of DCCURRENTDENSITY AVERAGE in {args.tech_lef}.", ""]
failures = []
for net_name in args.nets:
    result = analyse(net_name)
    lines.append(f"{net_name}: {result['count']} nodes, {sum(1 for item in result['items'] if item.kind == 'wire')} "
                 f"strap segments, {sum(1 for item in result['items'] if item.layer == STRAP_CUT)} {STRAP_CUT} "
                 f"arrays, {sum(1 for item in result['items'] if item.kind == 'feed')} loaded {FEED_CUT} arrays; "
                 f"solve residual {result['residual']:.2e} A")
    lines.append(f"{STRAP_CUT} landings: " + ", ".join(f"{owner} {count}" for owner, count in result["landed"].items()))
    lines.append(f"load {result['injected']:.4f} mA, taps {result['fed']:.4f} mA, "
                 f"balance {100 * result['balance']:.4f}% (at most {100 * BALANCE:g}%)")
    lines.append(f"{'tap':<10} {'x_um':>9} {'y_um':>9} {'mA':>9}")
    for layer, x, y, milliamperes in result["taps"]:
        lines.append(f"{layer:<10} {um(x):>9.2f} {um(y):>9.2f} {milliamperes:>9.4f}")
    lines.append("")

    # drops
    bar_mv = args.volts * 10.0 * args.grid_share
    own_pct = own[net_name] * args.scale
    worst_pct = 100.0 * result["worst"] / args.volts
    lines.append(f"{'net':<6} {'owner':<8} {'load_mA':>9} {'drop_mV':>9} {'drop_%':>8} {'own_%':>7} {'total_%':>8}  where")
    for owner, milliamperes, owner_drop, node in result["owners"]:
        if owner_drop is None:
            lines.append(f"{net_name:<6} {owner:<8} {milliamperes:>9.4f} {'-':>9} {'-':>8}")
            continue
        pct = 100.0 * owner_drop / args.volts
        if owner == "top":
            lines.append(f"{net_name:<6} {owner:<8} {milliamperes:>9.4f} {1000 * owner_drop:>9.4f} {pct:>8.4f} "
                         f"{'-':>7} {'-':>8}  {node_place(result, node)}")
            continue
        lines.append(f"{net_name:<6} {owner:<8} {milliamperes:>9.4f} {1000 * owner_drop:>9.4f} {pct:>8.4f} "
                     f"{own_pct:>7.4f} {pct + own_pct:>8.4f}  {node_place(result, node)}")
        if pct + own_pct > args.total:
            failures.append(f"{net_name} {owner} drop {pct + own_pct:.4f}% with its own over {args.total:g}%")
    for owner, milliamperes, _, _ in result["owners"]:
        if not milliamperes > 0:
            failures.append(f"{net_name} {owner} draws no current")
    lines.append(f"{net_name:<6} {'worst':<8} {result['injected']:>9.4f} {1000 * result['worst']:>9.4f} "
                 f"{worst_pct:>8.4f} {'':>7} {'':>8}  {node_place(result, result['worst_node'])}")
    lines.append(f"{net_name} upper grid drop {worst_pct:.4f}% ({1000 * result['worst']:.3f} mV), "
                 f"share {args.grid_share:g}% ({bar_mv:.1f} mV)")
    if worst_pct > args.grid_share:
        failures.append(f"{net_name} upper grid drop {worst_pct:.4f}% over {args.grid_share:g}%")
    lines.append("")

    # Current density, with TopVia2 counted by the TopMetal1 that it lands on
    lines.append(f"{'net':<6} {'layer':<10} {'level':<11} {'limit':>13} {'checked':>8} {'over':>5} {'worst':>8}  where")
    for layer in ("TopMetal2", STRAP_CUT, "TopMetal1", FEED_CUT):
        unit = "mA/um" if layer in METALS else "mA/cut"
        for level in ("top", "partitions"):
            chosen = [item for item in result["items"] if item.layer == layer and item.level == level]
            if not chosen:
                if not (layer == "TopMetal2" and level == "partitions"):
                    lines.append(f"{net_name:<6} {layer:<10} {level:<11} {limits[layer]:>6g} {unit:<6} {0:>8} {0:>5} "
                                 f"{'-':>8}")
                continue
            ranked = sorted(chosen, key=lambda item: item.milliamperes / item.capacity, reverse=True)
            over = sum(1 for item in chosen if item.milliamperes / item.capacity > args.bar)
            worst = ranked[0]
            lines.append(f"{net_name:<6} {layer:<10} {level:<11} {limits[layer]:>6g} {unit:<6} {len(chosen):>8} "
                         f"{over:>5} {100 * worst.milliamperes / worst.capacity:>7.2f}%  "
                         f"{worst.milliamperes:.4f} mA, {worst.label}")
            for item in ranked[1:args.worst]:
                lines.append(f"{'':<6} {'':<10} {'':<11} {'':>13} {'':>8} {'':>5} "
                             f"{100 * item.milliamperes / item.capacity:>7.2f}%  {item.milliamperes:.4f} mA, "
                             f"{item.label}")
            if over:
                failures.append(f"{over} over {100 * args.bar:.0f}% of the DC limit ({net_name} {layer} {level})")
    lines.append("")
    for note in result["notes"]:
        lines.append(f"{net_name}: {note}")
    for problem in result["problems"][:20]:
        lines.append(problem)
    if len(result["problems"]) > 20:
        lines.append(f"and {len(result['problems']) - 20} more faults on {net_name}")
    if result["problems"]:
        failures.append(f"{net_name} network faults: {len(result['problems'])}, the first: {result['problems'][0]}")
    lines.append("")

lines.append(f"run time {time.time() - started:.1f} s")
if failures:
    lines.append("MERGED GRID FAIL: " + "; ".join(failures))
else:
    lines.append(f"MERGED GRID PASS: drops within {args.grid_share:g}% and {args.total:g}%, currents within "
                 f"{100 * args.bar:.0f}% of the DC limit")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
finish(1 if failures else 0)
