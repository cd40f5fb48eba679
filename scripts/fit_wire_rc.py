import argparse
import csv
import hashlib
import heapq
import os
import re
import sys

CORNERS = ("slow", "fast", "typ")
CLASSES = ("signal", "clock", "leaf")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
MIN_LAYER_UM = 1000.0           # a layer with less routed wire keeps the platform's figure
MIN_TREE_UM = 1.0
DETOUR_RATIO = 2.0
DETOUR_UM = 200.0
BUCKETS_UM = (0, 16, 64, 256, 1024, 1e9)
LISTED_DETOURS = 25


def fail(message):
    print(f"WIRE RC ERROR: {message}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser(prog="scripts/fit_wire_rc.py")
parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "RUN", "TABLE", "SPEF_PREFIX"),
                    help="block name, the run that routed it, the net table of scripts/wire_rc_nets.tcl, "
                         "and the prefix of its corner SPEFs")
parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl, for comparison")
parser.add_argument("--out", required=True, help="Tcl file of calibrated figures")
parser.add_argument("--report", required=True)
args = parser.parse_args()


# SPEF
# Each net's total capacitance in fF, coupling included as the timer counts it, and its
# resistance in ohms from the driver to each load along the resistor network.
def read_spef(path, design):
    if not os.path.isfile(path):
        fail(f"no SPEF at {path}")
    scale = {}
    names = {}
    nets = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*DESIGN":
                found = line.split('"')[1]
                if found != design:
                    fail(f"{path} is the SPEF of {found}, not of {design}")
            elif key in ("*C_UNIT", "*R_UNIT"):
                units = {"*C_UNIT": {"FF": 1.0, "PF": 1e3}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}[key]
                if len(fields) != 3 or fields[2] not in units:
                    fail(f"{path}:{number}: unknown unit: {line.strip()}")
                scale[key] = float(fields[1]) * units[fields[2]]
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif key == "*D_NET":
                if len(fields) != 3 or len(scale) != 2:
                    fail(f"{path}:{number}: unreadable net, or units missing: {line.strip()}")
                net = {"cap": float(fields[2]) * scale["*C_UNIT"], "drivers": [], "loads": [], "res": []}
                nets[node_name(fields[1], names)] = net
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and section in ("net", "*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END" and section in ("*CAP", "*RES"):
                section = None
            elif section == "*NAME_MAP" and len(fields) == 2 and key.startswith("*"):
                names[key] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2:
                continue
            elif section == "*CONN" and len(fields) >= 3 and key in ("*I", "*P"):
                pin = node_name(fields[1], names)
                drives = (key == "*I" and fields[2] == "O") or (key == "*P" and fields[2] == "I")
                net["drivers" if drives else "loads"].append(pin)
            elif section == "*CAP" and len(fields) in (3, 4):
                continue
            elif section == "*RES" and len(fields) == 4:
                net["res"].append((node_name(fields[1], names), node_name(fields[2], names),
                                   float(fields[3]) * scale["*R_UNIT"]))
            elif key.startswith("*") and section in (None, "*NAME_MAP", "*PORTS"):
                section = None
            else:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


# Names are compared without escapes, with any mapped instance or net replaced by its name.
def node_name(token, names):
    head, colon, tail = token.partition(":")
    return (names.get(head, head) + colon + tail).replace("\\", "")


def load_resistances(net):
    if len(net["drivers"]) != 1:
        return {}
    graph = {}
    for a, b, ohms in net["res"]:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    distance = {net["drivers"][0]: 0.0}
    queue = [(0.0, net["drivers"][0])]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for other, step in graph.get(node, ()):
            if ohms + step < distance.get(other, float("inf")):
                distance[other] = ohms + step
                heapq.heappush(queue, (ohms + step, other))
    return {load: distance[load] for load in net["loads"] if load in distance}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# NET TABLE
def read_table(path):
    if not os.path.isfile(path):
        fail(f"no net table at {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    columns = ("net", "class", "loads", "steiner_h", "steiner_v") + LAYERS + CUTS
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} is empty or lacks one of the columns {' '.join(columns)}")
    nets = []
    for row in rows:
        if row["class"] not in CLASSES:
            fail(f"{path}: net {row['net']} has class {row['class']}")
        nets.append({
            "name": row["net"].replace("\\", ""),
            "class": row["class"],
            "h": float(row["steiner_h"]),
            "v": float(row["steiner_v"]),
            "layers": {layer: float(row[layer]) for layer in LAYERS},
            "vias": sum(int(row[cut]) for cut in CUTS),
        })
    return nets


# LEAST SQUARES
# Nets count by the square of their length, so that the long nets, whose wire sets their delay,
# decide the figures. Short nets are dominated by their pins.
def fit(rows, values):
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        if abs(normal[pivot][column]) < 1e-9:
            fail("the fit is singular, a term has no data")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for r in range(size):
            if r != column:
                factor = normal[r][column] / normal[column][column]
                for c in range(column, size):
                    normal[r][c] -= factor * normal[column][c]
                right[r] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def span_name(low, high):
    return f"{low:.0f}-{high:.0f}" if high < 1e9 else f"{low:.0f}-"


# PLATFORM FIGURES
if not os.path.isfile(args.platform_rc):
    fail(f"no platform RC file at {args.platform_rc}")
platform = {"layers": {}, "vias": {}}
with open(args.platform_rc) as stream:
    for line in stream:
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        via = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if layer:
            platform["layers"][layer[1]] = (float(layer[2]) * 1e3, float(layer[3]) * 1e3)
        elif via:
            platform["vias"][via[1]] = float(via[2]) * 1e3
        elif wire:
            platform[wire[1]] = (float(wire[2]) * 1e3, float(wire[3]) * 1e3)
if "signal" not in platform or "clock" not in platform or "Via2" not in platform["vias"]:
    fail(f"{args.platform_rc} lacks the signal, clock or Via2 figure")

# FITS
# Figures are kept in ohm and fF per um and ohm per cut, and written in the Liberty's kohm and pF.
report = []
calibration = {}
sources = []
for level, run, table, prefix in args.level:
    nets = read_table(table)
    sources.append(f"{level}: run {run}, {prefix}.odb")
    report.append(f"== {level}: {len(nets)} routed nets from {table}")

    # The estimate's tree, from the driver to each load, in um of each direction.
    trees = {}
    for direction in ("h", "v"):
        path = f"{os.path.splitext(table)[0]}_{direction}_slow.spef"
        for name, net in read_spef(path, level).items():
            for load, ohms in load_resistances(net).items():
                trees.setdefault(name, {}).setdefault(load, {})[direction] = ohms

    # Nets that the router detoured to more than twice their tree are listed but not fitted,
    # since no per-um figure can follow them.
    detours = []
    for net in nets:
        tree = net["h"] + net["v"]
        length = sum(net["layers"].values())
        net["detour"] = length > DETOUR_RATIO * tree and length - tree > DETOUR_UM
        if net["detour"]:
            detours.append((length - tree, net["name"], net["class"], tree, length))

    for corner in CORNERS:
        spef_path = f"{prefix}_{corner}.spef"
        spef = read_spef(spef_path, level)
        sources.append(f"    {os.path.basename(spef_path)} sha256 {checksum(spef_path)}")
        missing = [net["name"] for net in nets if net["name"] not in spef]
        if missing:
            fail(f"{len(missing)} nets of {table} are not in {spef_path}, {missing[0]} among them")
        for net in nets:
            net["cap"] = spef[net["name"]]["cap"]
            net["res"] = sum(ohms for _, _, ohms in spef[net["name"]]["res"])
            net["paths"] = load_resistances(spef[net["name"]])

        # LAYERS
        # Capacitance per um of each layer, and one resistance per cut, from the routed wire.
        totals = {layer: sum(net["layers"][layer] for net in nets) for layer in LAYERS}
        fitted = [layer for layer in LAYERS if totals[layer] >= MIN_LAYER_UM]
        routed = [net for net in nets if sum(net["layers"].values()) > 0]
        caps = fit([[net["layers"][layer] for layer in fitted] for net in routed], [net["cap"] for net in routed])
        resistances = fit([[net["layers"][layer] for layer in fitted] + [net["vias"]] for net in routed],
                          [net["res"] for net in routed])
        cut = resistances.pop()
        layer_rc = {layer: (res, cap) for layer, res, cap in zip(fitted, resistances, caps)}
        if min(caps + resistances + [cut]) <= 0:
            fail(f"{level} {corner}: a layer figure is not positive: {layer_rc}, cut {cut:.2f} ohm")

        # WIRES
        # Capacitance per um of the estimate's tree from each net's total, horizontal and vertical.
        # Resistance per um from the resistance between the driver and each load, less the two cuts
        # that the estimate puts at the driver and at the load, so routed vias count as wire.
        wires = {}
        for net_class in CLASSES:
            members = [net for net in nets if net["class"] == net_class and not net["detour"]
                       and net["h"] + net["v"] >= MIN_TREE_UM]
            loads = [(trees[net["name"]][load], ohms) for net in members for load, ohms in net["paths"].items()
                     if load in trees.get(net["name"], {}) and len(trees[net["name"]][load]) == 2]
            if not members or not loads:
                fail(f"{level} {corner}: no {net_class} net to fit")
            cap_h, cap_v = fit([[net["h"], net["v"]] for net in members], [net["cap"] for net in members])
            res_h, res_v = fit([[tree["h"], tree["v"]] for tree, _ in loads], [ohms - 2 * cut for _, ohms in loads])
            if min(cap_h, cap_v, res_h, res_v) <= 0:
                fail(f"{level} {corner} {net_class}: a wire figure is not positive")
            wires[net_class] = {"h": (res_h, cap_h), "v": (res_v, cap_v), "nets": members, "loads": loads}

        # The estimate takes the signal figure for leaf clock nets, as the router marks them, so the
        # leaf fit is reported only.
        calibration[level, corner] = {"layers": layer_rc, "cut": cut, "signal": wires["signal"],
                                      "clock": wires["clock"]}

        # REPORT
        report.append(f"-- {level} {corner}: {spef_path}, {len(spef) - len(nets)} of its nets not in the table")
        report.append(f"{'layer':10} {'ohm/um':>8} {'platform':>9} {'fF/um':>8} {'platform':>9} {'routed mm':>10}")
        for layer in fitted:
            old_res, old_cap = platform["layers"].get(layer, (float("nan"), float("nan")))
            report.append(f"{layer:10} {layer_rc[layer][0]:8.4f} {old_res:9.4f} {layer_rc[layer][1]:8.4f} "
                          f"{old_cap:9.4f} {totals[layer] / 1e3:10.1f}")
        report.append(f"{'cut':10} {cut:8.2f} {platform['vias']['Via2']:9.2f}  ohm per via")
        report.append(f"{'class':8} {'nets':>6} {'h ohm/um':>9} {'v ohm/um':>9} {'h fF/um':>8} {'v fF/um':>8}"
                      f"   platform ohm/um, fF/um")
        for net_class in CLASSES:
            wire = wires[net_class]
            old = platform["clock" if net_class == "clock" else "signal"]
            report.append(f"{net_class:8} {len(wire['nets']):6d} {wire['h'][0]:9.4f} {wire['v'][0]:9.4f} "
                          f"{wire['h'][1]:8.4f} {wire['v'][1]:8.4f}   {old[0]:.4f}, {old[1]:.4f}")

        # Estimated over extracted capacitance of each net and resistance to each load, summed by
        # tree length. Leaf nets are taken with the signal figure, as the estimate takes them.
        report.append("estimated / extracted, written figures and platform's, by the estimate's tree length")
        report.append(f"{'class':8} {'tree um':>10} {'nets':>6} {'C now':>7} {'C plat':>7} "
                      f"{'loads':>6} {'R now':>7} {'R plat':>7}")
        for net_class in CLASSES:
            wire = wires["clock" if net_class == "clock" else "signal"]
            old = platform["clock" if net_class == "clock" else "signal"]
            old_cut = platform["vias"]["Via2"]
            for low, high in zip(BUCKETS_UM, BUCKETS_UM[1:]):
                members = [net for net in wires[net_class]["nets"] if low <= net["h"] + net["v"] < high]
                loads = [(tree, ohms) for tree, ohms in wires[net_class]["loads"]
                         if low <= tree["h"] + tree["v"] < high]
                if not members and not loads:
                    continue
                cap = sum(net["cap"] for net in members) or float("nan")
                new_cap = sum(wire["h"][1] * net["h"] + wire["v"][1] * net["v"] for net in members)
                old_cap = sum(old[1] * (net["h"] + net["v"]) for net in members)
                res = sum(ohms for _, ohms in loads) or float("nan")
                new_res = sum(wire["h"][0] * tree["h"] + wire["v"][0] * tree["v"] + 2 * cut for tree, _ in loads)
                old_res = sum(old[0] * (tree["h"] + tree["v"]) + 2 * old_cut for tree, _ in loads)
                report.append(f"{net_class:8} {span_name(low, high):>10} {len(members):6d} {new_cap / cap:7.3f} "
                              f"{old_cap / cap:7.3f} {len(loads):6d} {new_res / res:7.3f} {old_res / res:7.3f}")

    detours.sort(reverse=True)
    with open(f"{os.path.splitext(table)[0]}_detours.txt", "w") as stream:
        stream.write("".join(f"{name}\n" for _, name, _, _, _ in detours))
    report.append(f"-- {level}: {len(detours)} nets routed over {DETOUR_RATIO:g} times their tree and "
                  f"{DETOUR_UM:g} um beyond it, left out of the wire fits")
    for _, name, net_class, tree, length in detours[:LISTED_DETOURS]:
        report.append(f"    {name:40} {net_class:6} tree {tree:7.0f} um, routed {length:7.0f} um")

# CALIBRATION FILE
# Every corner of every level is written, since the timing views define one corner a session.
lines = [
    "# Generated by scripts/fit_wire_rc.py (make wire-rc) and not edited by hand. The figures are",
    "# fitted net by net to the corner SPEFs of each level's routed database:",
]
lines += [f"#   {source}" for source in sources]
lines += [
    "# Units are the Liberty's: kohm and pF per um, kohm per cut.",
    "",
    "proc set_wire_rc_calibration {level corner} {",
    "    switch -- $level,$corner {",
]
for (level, corner), figures in calibration.items():
    lines.append(f"        {level},{corner} {{")
    for layer, (res, cap) in figures["layers"].items():
        lines.append(f"            set_layer_rc -corner $corner -layer {layer} -resistance {res / 1e3:.4e} "
                     f"-capacitance {cap / 1e3:.4e}")
    for cut in CUTS[:4]:
        lines.append(f"            set_layer_rc -corner $corner -via {cut} -resistance {figures['cut'] / 1e3:.4e}")
    for net_class in ("signal", "clock"):
        wire = figures[net_class]
        lines.append(f"            set_wire_rc -corner $corner -{net_class} "
                     f"-h_resistance {wire['h'][0] / 1e3:.4e} -h_capacitance {wire['h'][1] / 1e3:.4e} \\")
        lines.append(f"                -v_resistance {wire['v'][0] / 1e3:.4e} -v_capacitance {wire['v'][1] / 1e3:.4e}")
    lines.append("        }")
lines += [
    "        default {",
    '            fail "no wire RC calibration for $level at the $corner corner"',
    "        }",
    "    }",
    "}",
]
with open(args.out + ".partial", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(args.out + ".partial", args.out)
with open(args.report, "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"wire rc: {len(calibration)} level corners written to {args.out}")
