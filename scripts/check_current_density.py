import argparse
import csv
import math
import os
import re
import tomllib

import odb
from script_io import Buckets, failer, finish

BUCKET_UM = 20.0
COLUMNS = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]


fail = failer("CURRENT DENSITY")


class Shape:
    __slots__ = ("x0", "y0", "x1", "y1", "label")

    def __init__(self, x0, y0, x1, y1, label):
        self.x0, self.y0, self.x1, self.y1, self.label = x0, y0, x1, y1, label


class Via(Shape):
    __slots__ = ("cut", "cuts", "x", "y", "milliamperes", "segments")

    def __init__(self, x0, y0, x1, y1, label, cut, cuts, x, y):
        super().__init__(x0, y0, x1, y1, label)
        self.cut, self.cuts, self.x, self.y = cut, cuts, x, y
        self.milliamperes = 0.0
        self.segments = 0


# ARGUMENTS
parser = argparse.ArgumentParser(prog="openroad -python scripts/check_current_density.py")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, read with --def")
parser.add_argument("--csv", action="append", required=True, help="NET=FILE, or a file named NET.current.csv")
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--bar", type=float, required=True)
parser.add_argument("--feeds", help="'pins' for the block pins on their highest layer, or a TOML with sources.NET")
parser.add_argument("--report", required=True)
args = parser.parse_args()
if (args.odb is None) == (args.def_file is None):
    fail("give exactly one of --odb and --def")
if not (args.scale > 0 and 0 < args.bar <= 1):
    fail(f"scale {args.scale} or bar {args.bar} out of range")

# DC LIMITS
# A cut layer's value is taken per cut, not per square micron. The LEF carries the figures of
# the SG13G2 Process Specification (Maximum Current Densities), which rates vias in mA per via.
if not os.path.isfile(args.tech_lef):
    fail(f"no technology LEF at {args.tech_lef}")
with open(args.tech_lef) as stream:
    lef_text = re.sub(r"#[^\n]*", "", stream.read())
limits = {}
limit_errors = {}
for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", lef_text, re.M | re.S):
    name, body = match.groups()
    statements = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
    if not statements:
        continue
    value = statements[0].split()
    try:
        if len(statements) != 1 or len(value) != 1:
            raise ValueError
        limits[name] = float(value[0])
    except ValueError:
        limit_errors[name] = f"DCCURRENTDENSITY AVERAGE {' '.join(value)} is not one number"
if not limits:
    fail(f"no DCCURRENTDENSITY AVERAGE in {args.tech_lef}")


def limit(layer):
    if layer not in limits:
        fail(f"{layer}: {limit_errors.get(layer, 'no DCCURRENTDENSITY AVERAGE')} in {args.tech_lef}")
    return limits[layer]


# DATABASE
db = odb.dbDatabase.create()
if args.odb:
    if not os.path.isfile(args.odb):
        fail(f"no database at {args.odb}")
    odb.read_db(db, args.odb)
else:
    for path in [args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        odb.read_lef(db, path)
    if not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    odb.read_def(db.getTech(), args.def_file)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail("the database holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
bucket = int(BUCKET_UM * dbu)
layer_number = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
layer_type = {layer.getName(): layer.getType() for layer in tech.getLayers()}


def um(value):
    return value / dbu


def transformed(transform, x0, y0, x1, y1):
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


# SUPPLY SHAPES
# Wires are the special wires, via enclosures, block pins and the supply pins of every
# instance, which is the metal that the IR solver meshes. Its vias come from special wires only.
def collect_shapes(net):
    wires = Buckets(bucket)
    vias = Buckets(bucket)
    via_list = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.insert(box.getTechLayer().getName(),
                       Shape(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "special wire"))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = {}
            for part in via.getBoxes():
                layer = part.getTechLayer().getName()
                if layer_type[layer] == "CUT":
                    cuts[layer] = cuts.get(layer, 0) + 1
                else:
                    wires.insert(layer, Shape(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y,
                                               f"via {via.getName()}"))
            if not cuts:
                fail(f"via {via.getName()} at ({um(x):.3f}, {um(y):.3f}) has no cut")
            for cut, count in cuts.items():
                item = Via(box.xMin(), box.yMin(), box.xMax(), box.yMax(), via.getName(), cut, count, x, y)
                vias.insert(cut, item)
                via_list.append(item)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.isVia():
                    fail(f"block pin {bterm.getName()} holds a via, which is not read")
                wires.insert(box.getTechLayer().getName(),
                       Shape(box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"pin {bterm.getName()}"))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        transform = inst.getTransform()
        label = f"pin {inst.getName()}/{iterm.getMTerm().getName()}"
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.isVia():
                    fail(f"{label} holds a via, which is not read")
                layer = geometry.getTechLayer().getName()
                if layer_type[layer] == "ROUTING":
                    box = transformed(transform, geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                    wires.insert(layer, Shape(*box, label))
    return wires, vias, via_list


# WIRE WIDTH
# The segment is cut where shapes begin and end. Each piece takes the widest shape across the
# segment's main direction, and the segment takes its narrowest piece, so that a segment from a
# rail into a pin stub is rated by the stub. Shapes are grown by one database unit for the
# solver's rounded node positions.
def wire_width(wires, layer, x0, y0, x1, y1):
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    spans = []
    for shape in wires.nearby(layer, min(x0, x1) - 1, min(y0, y1) - 1, max(x0, x1) + 1, max(y0, y1) + 1):
        low, high = 0.0, 1.0
        for start, end, lower, upper in ((x0, x1, shape.x0 - 1, shape.x1 + 1), (y0, y1, shape.y0 - 1, shape.y1 + 1)):
            if start == end:
                if not lower <= start <= upper:
                    low, high = 1.0, 0.0
                continue
            enter, leave = (lower - start) / (end - start), (upper - start) / (end - start)
            low, high = max(low, min(enter, leave)), min(high, max(enter, leave))
        if low <= high:
            extent = shape.y1 - shape.y0 if along_x else shape.x1 - shape.x0
            spans.append((low, high, extent, shape))
    if not spans:
        return None
    if (x0, y0) == (x1, y1):
        return max(spans, key=lambda span: span[2])[2:]
    marks = sorted({0.0, 1.0} | {span[0] for span in spans} | {span[1] for span in spans})
    narrowest = None
    for start, end in zip(marks, marks[1:]):
        middle = (start + end) / 2
        covering = [span for span in spans if span[0] <= middle <= span[1]]
        if not covering:
            return None
        widest = max(covering, key=lambda span: span[2])
        if narrowest is None or widest[2] < narrowest[0]:
            narrowest = widest[2:]
    return narrowest


# VIA OF A SEGMENT
# The solver merges nodes closer than its node pitch (10 um, or ten track pitches below that),
# so a via segment can end outside its via. A via that holds an end is taken first, else the
# nearest via within that pitch.
def node_pitch(layer):
    return min(10 * dbu, 10 * max(tech.findLayer(layer).getPitch(), 1))


def find_via(vias, cut, x0, y0, x1, y1, reach):
    best = None
    for via in vias.nearby(cut, min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach):
        distance = min(math.hypot(max(via.x0 - x, 0, x - via.x1), max(via.y0 - y, 0, y - via.y1))
                       for x, y in ((x0, y0), (x1, y1)))
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, via)
    return best


def cut_layers(layer0, layer1):
    low, high = sorted((layer_number[layer0], layer_number[layer1]))
    return [name for name, number in layer_number.items() if low < number < high and layer_type[name] == "CUT"]


# FEEDS
# Sign-off holds every node inside a feed at the supply, so the current that crosses a feed's edge
# is the current that it gives. A tap is a square as wide as the wire under it, as in sign-off.
class Feed(Shape):
    __slots__ = ("layer", "milliamperes", "segments")

    def __init__(self, layer, x0, y0, x1, y1, label):
        super().__init__(x0, y0, x1, y1, label)
        self.layer = layer
        self.milliamperes = 0.0
        self.segments = 0

    def holds(self, layer, x, y):
        return layer == self.layer and self.x0 - 1 <= x <= self.x1 + 1 and self.y0 - 1 <= y <= self.y1 + 1


tap_table = None
if args.feeds and args.feeds != "pins":
    if not os.path.isfile(args.feeds):
        fail(f"no tap file at {args.feeds}")
    try:
        with open(args.feeds, "rb") as stream:
            tap_data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.feeds}: {error}")
    tap_table = tap_data.get("power", {}).get("sources") or tap_data.get("sources")
    if not isinstance(tap_table, dict):
        fail(f"{args.feeds} holds no sources table")


def collect_feeds(net, wires):
    feeds = []
    if tap_table is None:
        boxes = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if box.getTechLayer() is not None]
        if not boxes:
            fail(f"{net.getName()} has no block pin to feed it")
        top = max(layer_number[box.getTechLayer().getName()] for box in boxes)
        for box in boxes:
            if layer_number[box.getTechLayer().getName()] == top:
                feeds.append(Feed(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "pin"))
        return feeds
    points = tap_table.get(net.getName())
    try:
        points = [(str(layer), round(float(x) * dbu), round(float(y) * dbu)) for layer, x, y in points]
    except (TypeError, ValueError):
        fail(f"{args.feeds}: sources.{net.getName()} is not a list of [layer, x, y]")
    if not points:
        fail(f"{args.feeds}: no tap for {net.getName()}")
    for layer, x, y in points:
        under = [shape for shape in wires.nearby(layer, x, y, x, y)
                 if shape.x0 <= x <= shape.x1 and shape.y0 <= y <= shape.y1]
        if not under:
            fail(f"tap {net.getName()} {layer} ({um(x):.3f}, {um(y):.3f}) lands on no wire of the net")
        wire = max(under, key=lambda shape: (shape.x1 - shape.x0) * (shape.y1 - shape.y0))
        half = min(wire.x1 - wire.x0, wire.y1 - wire.y0) // 2
        feeds.append(Feed(layer, x - half, y - half, x + half, y + half, "tap"))
    return feeds


# SEGMENTS
results = {}
problems = []
distant = {}
feed_results = {}


def record(net_name, layer, ratio, where):
    entry = results.setdefault((net_name, layer), {"count": 0, "over": 0, "worst": -1.0, "where": ""})
    entry["count"] += 1
    if math.isfinite(ratio) and ratio > args.bar:
        entry["over"] += 1
    if ratio > entry["worst"]:
        entry["worst"] = ratio
        entry["where"] = where


for argument in args.csv:
    net_name, _, path = argument.rpartition("=")
    net_name = net_name or os.path.basename(path).split(".")[0]
    if not os.path.isfile(path):
        fail(f"no current file at {path}")
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{net_name} is no supply net of {block.getName()}")
    wires, vias, via_list = collect_shapes(net)
    feeds = collect_feeds(net, wires) if args.feeds else []
    feed_grid = Buckets(bucket)
    for feed in feeds:
        feed_grid.insert(feed.layer, feed)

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
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (round(float(row[column]) * dbu) for column in (1, 2, 4, 5))
                amperes = float(row[6])
                if not math.isfinite(amperes) or amperes < 0:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{line}: unreadable line '{','.join(row)}'")
            for layer in (layer0, layer1):
                if layer_type.get(layer) != "ROUTING":
                    fail(f"{path}:{line}: {layer} is no routing layer")
            rows += 1
            milliamperes = amperes * 1000.0 * args.scale
            place = f"({um(x0):.3f}, {um(y0):.3f}) to ({um(x1):.3f}, {um(y1):.3f})"

            touched = {id(feed): feed for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))
                       for feed in feed_grid.nearby(layer, x - 1, y - 1, x + 1, y + 1)}
            for feed in touched.values():
                if feed.holds(layer0, x0, y0) != feed.holds(layer1, x1, y1):
                    feed.milliamperes += milliamperes
                    feed.segments += 1

            if layer0 == layer1:
                found = wire_width(wires, layer0, x0, y0, x1, y1)
                if found is None:
                    problems.append(f"{net_name} {layer0} segment {place} lies on no shape of the net ({path}:{line})")
                    record(net_name, layer0, math.inf, f"{place}, on no shape")
                    continue
                width, shape = found
                record(net_name, layer0, milliamperes / (um(width) * limit(layer0)),
                       f"{place}, {milliamperes:.4f} mA over {um(width):.3f} um of {shape.label}")
                continue

            reach = max(node_pitch(layer0), node_pitch(layer1))
            for cut in cut_layers(layer0, layer1):
                found = find_via(vias, cut, x0, y0, x1, y1, reach)
                if found is None:
                    problems.append(f"{net_name} {cut} segment {place} meets no via of the net ({path}:{line})")
                    record(net_name, cut, math.inf, f"{place}, at no via")
                    continue
                distance, via = found
                via.milliamperes += milliamperes
                via.segments += 1
                if distance > 1:
                    distant[net_name] = distant.get(net_name, 0) + 1
    if rows == 0:
        fail(f"{path} holds no segment")
    for feed in feeds:
        if feed.segments == 0:
            fail(f"{net_name} {feed.label} on {feed.layer} at ({um(feed.x0):.3f}, {um(feed.y0):.3f}) to "
                 f"({um(feed.x1):.3f}, {um(feed.y1):.3f}) meets no segment of {path}")
    if args.feeds:
        feed_results[net_name] = feeds

    # A via that the solver split into several segments carries their sum.
    for via in via_list:
        if via.segments > 0:
            record(net_name, via.cut, via.milliamperes / (via.cuts * limit(via.cut)),
                   f"({um(via.x):.3f}, {um(via.y):.3f}), {via.milliamperes:.4f} mA through {via.cuts} cuts "
                   f"of {via.label}")

# REPORT
lines = [f"Supply current density at {args.scale:g} times the current in {', '.join(args.csv)}",
         f"on {args.odb or args.def_file}, against {100 * args.bar:.0f}% of DCCURRENTDENSITY AVERAGE "
         f"in {args.tech_lef}.",
         "Wires are counted by segment, vias by via, each with the sum of its segments.", "",
         f"{'net':<6} {'layer':<10} {'limit':>13} {'checked':>8} {'over':>5} {'worst':>8}  where"]
for (net_name, layer), entry in sorted(results.items(), key=lambda item: (item[0][0], layer_number[item[0][1]])):
    unit = "mA/um" if layer_type[layer] == "ROUTING" else "mA/cut"
    worst = "no shape" if math.isinf(entry["worst"]) else f"{100 * entry['worst']:.2f}%"
    lines.append(f"{net_name:<6} {layer:<10} {limits.get(layer, math.nan):>6g} {unit:<6} {entry['count']:>8} "
                 f"{entry['over']:>5} {worst:>8}  {entry['where']}")
lines.append("")
if feed_results:
    source = "the block pins on their highest layer" if tap_table is None else f"the taps of {args.feeds}"
    lines.append(f"Feeds are {source}, each with the current that crosses its edge.")
    lines.append(f"{'feed':<6} {'net':<6} {'layer':<10} {'x0_um':>9} {'y0_um':>9} {'x1_um':>9} {'y1_um':>9} {'mA':>10}")
    for net_name, feeds in feed_results.items():
        for feed in feeds:
            lines.append(f"{'feed':<6} {net_name:<6} {feed.layer:<10} {um(feed.x0):>9.3f} {um(feed.y0):>9.3f} "
                         f"{um(feed.x1):>9.3f} {um(feed.y1):>9.3f} {feed.milliamperes:>10.4f}")
        lines.append(f"{'feed':<6} {net_name:<6} {'all':<10} {len(feeds):>9} {'':>9} {'':>9} {'':>9} "
                     f"{sum(feed.milliamperes for feed in feeds):>10.4f}")
    lines.append("")
for net_name, count in sorted(distant.items()):
    lines.append(f"{net_name}: {count} via segments end outside their via, within the solver's node pitch")
lines.extend(problems[:20])
if len(problems) > 20:
    lines.append(f"and {len(problems) - 20} more segments on no shape or at no via")
over = sum(entry["over"] for entry in results.values())
worst = max(entry["worst"] for entry in results.values())
if problems or over:
    lines.append(f"CURRENT DENSITY FAIL: {over} over {100 * args.bar:.0f}% of the DC limit, "
                 f"{len(problems)} on no shape or at no via")
else:
    lines.append(f"CURRENT DENSITY PASS: worst {100 * worst:.2f}% of the DC limit, bar {100 * args.bar:.0f}%")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
finish(1 if problems or over else 0)
