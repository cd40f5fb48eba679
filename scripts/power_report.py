import argparse
import json
import math
import os
import re
import shlex

import script_io

NUMBER = script_io.NUMBER
BALANCE = 0.01


fail = script_io.failer("POWER REPORT")


def read_text(path, what):
    return script_io.read_text(path, what, fail)


def same_path(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def match(pattern, text, where):
    found = re.match(pattern, text)
    if found is None:
        fail(f"{where}: cannot read '{text}'")
    return found


# ARGUMENTS
parser = argparse.ArgumentParser(prog="python3 scripts/power_report.py")
parser.add_argument("--part", nargs=2, required=True, metavar=("SIGNOFF", "DENSITY"),
                    help="the partition's sign-off folder and its current density report with feeds")
parser.add_argument("--top", nargs=2, required=True, metavar=("SIGNOFF", "DENSITY"))
parser.add_argument("--merged", required=True, help="the merged grid report of both levels")
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--summary", required=True, help="the summary; each level's report goes beside its density report")
args = parser.parse_args()
if not args.scale > 0:
    fail(f"scale {args.scale} out of range")


# SIGN-OFF RUN
def item(report, check, name, path):
    try:
        items = report["checks"][check]["items"]
    except (KeyError, TypeError):
        fail(f"{path} has no {check} check")
    texts = [entry.get("text", "") for entry in items if entry.get("name") == name]
    if len(texts) != 1:
        fail(f"{path} has no {check} item {name}")
    return texts[0]


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {name}")
    return float(value)


def read_signoff(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    level = {"folder": folder, "name": report.get("name"), "verdict": report.get("verdict")}
    if not level["name"] or not level["verdict"]:
        fail(f"{path} gives no name or verdict")

    # workload
    level["power_mw"] = figure(report, "power_mw", path)
    level["workload_ns"] = figure(report, "workload_ns", path)
    level["acquisition"] = (figure(report, "bench_acquisition_start_ns", path),
                            figure(report, "bench_acquisition_end_ns", path))
    total = match(rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)$",
                  item(report, "power", "total", path), f"{path} power total")
    level["run"], level["mode"], level["corner"] = total.group(2), total.group(3), total.group(4)
    annotated = match(rf"({NUMBER}) % \(at least ({NUMBER})\), of (\d+) pins$",
                      item(report, "power", "annotated", path), f"{path} power annotated")
    level["annotated_pct"], level["pins"] = float(annotated.group(1)), int(annotated.group(3))
    dut = match(r".* as (\S+); found: (.+)$", item(report, "bench", "dut", path), f"{path} bench dut")
    copies = [name.strip() for name in dut.group(2).split(",")]
    named = [name for name in copies if name == dut.group(1) or name.endswith("." + dut.group(1))]
    if len(named) != 1:
        fail(f"{path}: the bench's dut {dut.group(1)} is none or several of {dut.group(2)}")
    level["instance"], level["copies"] = named[0], len(copies)
    left = read_text(os.path.join(folder, "power", "unannotated.txt"), "list of unannotated pins")
    level["unannotated"] = len([line for line in left.splitlines() if line.strip()])

    # The activity command names the bench run and, with so_from_ns and so_to_ns, its window.
    command = os.path.join(folder, "activity", "run.log.cmd")
    words = shlex.split(read_text(command, "activity command"))
    plusargs = [word for word in words if word.startswith("+") and not word.startswith(("+verilator+", "+so_"))]
    if not plusargs:
        fail(f"{command} gives no plusarg of the bench run")
    level["plusargs"] = " ".join(plusargs)
    window = {}
    for word in words:
        found = re.match(r"\+so_(from|to)_ns=(.*)$", word)
        if found:
            try:
                window[found.group(1)] = float(found.group(2))
            except ValueError:
                fail(f"{command}: cannot read '{word}'")
    level["window"] = (window.get("from", 0.0), window.get("to", level["workload_ns"]))
    level["whole_run"] = not window
    if not level["window"][1] > level["window"][0]:
        fail(f"{command}: the window {level['window']} is empty")

    # rails
    level["rails"] = {}
    for net in args.nets:
        log_path = os.path.join(folder, "ir", f"{net}.log")
        log = read_text(log_path, f"{net} drop log")
        watts = re.findall(rf"^Total power\s*:\s*({NUMBER}) W\s*$", log, re.M)
        volts = re.findall(rf"^Supply voltage\s*:\s*({NUMBER}) V\s*$", log, re.M)
        if len(watts) != 1 or len(volts) != 1:
            fail(f"{log_path} has no single Total power and Supply voltage line")
        drop = match(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.+)$",
                     item(report, "ir", f"drop/{net}", path), f"{path} ir drop/{net}")
        level["rails"][net] = {"load_mw": 1000.0 * float(watts[0]), "volts": float(volts[0]),
                               "drop_pct": float(drop.group(1)), "limit_pct": float(drop.group(2)),
                               "drop_mv": float(drop.group(3)), "where": drop.group(4)}
    supplies = {rail["volts"] for rail in level["rails"].values() if rail["volts"] > 0}
    if len(supplies) != 1:
        fail(f"{folder}/ir: the logs give no single supply voltage ({sorted(supplies)})")
    level["volts"] = supplies.pop()
    for net, rail in level["rails"].items():
        if abs(rail["load_mw"] - level["power_mw"]) > BALANCE * level["power_mw"]:
            fail(f"{folder}/ir/{net}.log loads {rail['load_mw']:.3f} mW, the power check {level['power_mw']:.3f} mW")
        rail["current_ma"] = level["power_mw"] / level["volts"]
    return level


# CURRENT DENSITY REPORT
def read_density(path, level):
    lines = read_text(path, "current density report").splitlines()
    head = match(rf"Supply current density at ({NUMBER}) times the current in (.+)$", lines[0] if lines else "",
                 f"{path}:1")
    if not math.isclose(float(head.group(1)), args.scale):
        fail(f"{path} is at {head.group(1)} times, not {args.scale:g}")
    given = dict(entry.split("=", 1) for entry in head.group(2).split(", ") if "=" in entry)
    for net in args.nets:
        if net not in given or not same_path(given[net], os.path.join(level["folder"], "ir", f"{net}.current.csv")):
            fail(f"{path} does not read {net} from {level['folder']}/ir")
    layers = {}
    feeds = {}
    totals = {}
    verdict = None
    feed_kind = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        words = line.split()
        if line.startswith("CURRENT DENSITY "):
            verdict = line
        elif line.startswith("Feeds are "):
            feed_kind = "pins" if "block pins" in line else "taps"
        elif words and words[0] in args.nets:
            row = match(rf"(\S+)\s+(\S+)\s+({NUMBER}) (mA/um|mA/cut)\s+(\d+)\s+(\d+)\s+({NUMBER})%\s+(.*)$", line, where)
            layers.setdefault(row.group(1), []).append({
                "layer": row.group(2), "limit": row.group(3), "unit": row.group(4), "checked": int(row.group(5)),
                "over": int(row.group(6)), "worst": float(row.group(7)), "where": row.group(8)})
        elif words[:2] == ["feed", "net"]:
            continue
        elif words and words[0] == "feed":
            row = match(rf"feed\s+(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$"
                        rf"|feed\s+(\S+)\s+all\s+(\d+)\s+({NUMBER})$", line, where)
            if row.group(8):
                totals[row.group(8)] = (int(row.group(9)), float(row.group(10)))
            else:
                feeds.setdefault(row.group(1), []).append({
                    "layer": row.group(2), "box": tuple(float(row.group(column)) for column in range(3, 7)),
                    "milliamperes": float(row.group(7))})
    if verdict is None:
        fail(f"{path} has no verdict line")
    if not verdict.startswith("CURRENT DENSITY PASS"):
        fail(f"{path}: {verdict}")
    if feed_kind is None:
        fail(f"{path} has no feeds; run the check with --feeds")
    for net in args.nets:
        if not layers.get(net):
            fail(f"{path} has no layer row for {net}")
        if not feeds.get(net) or net not in totals:
            fail(f"{path} has no feed rows for {net}")
        count, total = totals[net]
        if count != len(feeds[net]) or not math.isclose(total, sum(feed["milliamperes"] for feed in feeds[net]),
                                                        abs_tol=1e-3 * count):
            fail(f"{path}: the {net} feeds do not add up to their total row")
        rail = level["rails"][net]
        rail["feeds_ma"] = total / args.scale
        if abs(rail["feeds_ma"] - rail["current_ma"]) > BALANCE * rail["current_ma"]:
            fail(f"{path}: the {net} feeds give {rail['feeds_ma']:.4f} mA, the rail draws "
                 f"{rail['current_ma']:.4f} mA")
    level["density"], level["feeds"], level["feed_kind"], level["density_verdict"] = layers, feeds, feed_kind, verdict


# MERGED GRID REPORT
def read_merged(path, part, top):
    lines = read_text(path, "merged grid report").splitlines()
    head = match(rf"at ({NUMBER}) times the currents of (\S+) and (\S+), fed at (\S+) only\.$",
                 lines[1] if len(lines) > 1 else "", f"{path}:2")
    if not math.isclose(float(head.group(1)), args.scale):
        fail(f"{path} is at {head.group(1)} times, not {args.scale:g}")
    if not same_path(head.group(2), top["folder"]) or not same_path(head.group(3), part["folder"]):
        fail(f"{path} is not made from {top['folder']} and {part['folder']}")
    grid = {}
    verdict = None
    net = None
    section = None
    for number, line in enumerate(lines[2:], start=3):
        where = f"{path}:{number}"
        words = line.split()
        started = re.match(r"(\S+): \d+ nodes, ", line)
        if line.startswith("MERGED GRID "):
            verdict = line
        elif started:
            net = started.group(1)
            grid[net] = {"taps": [], "owners": {}, "density": {}, "worst": None, "grid_pct": None}
            section = None
        elif net is None or not words:
            section = None
        elif words[0] == "tap":
            section = "taps"
        elif words[:2] == ["net", "owner"]:
            section = "owners"
        elif words[:2] == ["net", "layer"]:
            section = "density"
        elif line.startswith(f"{net} upper grid drop "):
            found = match(rf"\S+ upper grid drop ({NUMBER})% \(({NUMBER}) mV\), share ({NUMBER})%", line, where)
            grid[net]["grid_pct"], grid[net]["share_pct"] = float(found.group(1)), float(found.group(3))
            section = None
        elif section == "taps":
            found = match(rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$", line, where)
            grid[net]["taps"].append((found.group(1), float(found.group(2)), float(found.group(3)),
                                      float(found.group(4))))
        elif section == "owners" and words[0] == net and len(words) > 1 and words[1] == "worst":
            found = match(rf"\S+\s+worst\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(.*)$", line, where)
            grid[net]["worst"] = (float(found.group(3)), found.group(4))
        elif section == "owners" and words[0] == net:
            found = match(rf"\S+\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(-|{NUMBER})\s+(-|{NUMBER})\s+(.*)$",
                          line, where)
            grid[net]["owners"][found.group(1)] = {
                "load_ma": float(found.group(2)), "grid_pct": float(found.group(4)),
                "own_pct": None if found.group(5) == "-" else float(found.group(5)),
                "total_pct": None if found.group(6) == "-" else float(found.group(6)), "where": found.group(7)}
        elif section == "density" and words[0] == net:
            found = match(rf"\S+\s+(\S+)\s+(top|partitions)\s+({NUMBER}) (mA/um|mA/cut)\s+(\d+)\s+(\d+)\s+"
                          rf"(?:({NUMBER})%\s+(.*)|-)$", line, where)
            grid[net]["density"][(found.group(1), found.group(2))] = {
                "limit": found.group(3), "unit": found.group(4), "checked": int(found.group(5)),
                "worst": None if found.group(7) is None else float(found.group(7)), "where": found.group(8)}
    if verdict is None:
        fail(f"{path} has no verdict line")
    if not verdict.startswith("MERGED GRID PASS"):
        fail(f"{path}: {verdict}")
    share_match = re.search(rf"drops within ({NUMBER})% and ({NUMBER})%", verdict)
    if share_match is None:
        fail(f"{path}: cannot read '{verdict}'")
    for net in args.nets:
        entry = grid.get(net)
        if entry is None:
            fail(f"{path} has no section for {net}")
        copies = [owner for owner in entry["owners"] if owner != "top"]
        if not entry["taps"] or "top" not in entry["owners"] or not copies or entry["worst"] is None \
                or entry["grid_pct"] is None or not entry["density"]:
            fail(f"{path}: the {net} section lacks its taps, drops or densities")
        for owner in copies:
            if entry["owners"][owner]["total_pct"] is None:
                fail(f"{path} gives no drop for {net} {owner}")
    return grid, float(share_match.group(2)), verdict


part = read_signoff(args.part[0])
top = read_signoff(args.top[0])
read_density(args.part[1], part)
read_density(args.top[1], top)
merged, total_limit, merged_verdict = read_merged(args.merged, part, top)


# LEVEL REPORTS
def pct(value):
    return "-" if value is None else f"{value:.4f}"


# The requirements define the peak workload as the bench's sustained full-rate acquisition, which is
# the acquisition window of the run test=workload.
def peak_workload(level):
    return level["run"] == "test=workload" and level["window"] == level["acquisition"]


def workload_lines(level):
    start, end = level["window"]
    acquisition = max(0.0, min(level["acquisition"][1], end) - max(level["acquisition"][0], start))
    if level["whole_run"]:
        window = f"{start:.2f} to {end:.2f} ns, the whole run (the activity command sets no so_from_ns or so_to_ns)"
    else:
        window = f"{start:.2f} to {end:.2f} ns (so_from_ns and so_to_ns of the activity command)"
    copies = f", one of {level['copies']} copies" if level["copies"] > 1 else ""
    peak = "the peak workload's power" if peak_workload(level) else "not the peak workload's window"
    return [
        f"power        {level['power_mw']:.3f} mW, the mean over the window; {peak}",
        f"run          {level['run']} ({level['plusargs']}), mode {level['mode']}, corner {level['corner']}, "
        f"power of {level['instance']}{copies}",
        f"window       {window}",
        f"acquisition  {level['acquisition'][0]:.2f} to {level['acquisition'][1]:.2f} ns by the bench's figures, "
        f"{100 * acquisition / (end - start):.1f}% of the window",
        f"annotated    {level['annotated_pct']:g}% of {level['pins']} pins, {level['unannotated']} listed in "
        f"power/unannotated.txt; sign-off counts pins, not nets"]


def feed_text(level, net):
    feeds = level["feeds"][net]
    layers = sorted({feed["layer"] for feed in feeds})
    currents = [feed["milliamperes"] for feed in feeds]
    kind = ("pin" if level["feed_kind"] == "pins" else "tap") + ("s" if len(feeds) != 1 else "")
    return (f"{len(feeds)} {kind} on {', '.join(layers)}, {min(currents):.4f} to {max(currents):.4f} mA each "
            f"at {args.scale:g} x")


def level_report(level, owners, grid_level):
    lines = [f"{level['name']} at {args.scale:g} times the workload's power, from {level['folder']} "
             f"(SIGNOFF {level['verdict']})", "", "WORKLOAD"]
    lines += workload_lines(level)

    lines += ["", "RAILS",
              "Each rail's drop run is loaded with the whole power (its log's Total power). The current is",
              "that power over the supply, and the feeds are where sign-off holds the rail at the supply.",
              f"{'rail':<5} {'load_mW':>8} {'supply_V':>8} {'current_mA':>10} {'feeds_mA':>9} {'scaled_mA':>9}  feeds"]
    for net, rail in level["rails"].items():
        lines.append(f"{net:<5} {rail['load_mw']:>8.3f} {level['volts']:>8.2f} {rail['current_ma']:>10.4f} "
                     f"{rail['feeds_ma']:>9.4f} {args.scale * rail['current_ma']:>9.4f}  {feed_text(level, net)}")

    lines += ["", "STATIC DROP, THIS LEVEL ALONE",
              "Sign-off measures at the workload's power. The drop is linear in the load current, so the figure at",
              f"{args.scale:g} times is the measured one times {args.scale:g}, and so is the budget.",
              f"{'rail':<5} {'drop_%':>7} {'drop_mV':>8} {'scaled_%':>9} {'scaled_mV':>9} {'budget_%':>8}  where"]
    for net, rail in level["rails"].items():
        lines.append(f"{net:<5} {rail['drop_pct']:>7.4f} {rail['drop_mv']:>8.3f} {args.scale * rail['drop_pct']:>9.4f} "
                     f"{args.scale * rail['drop_mv']:>9.3f} {args.scale * rail['limit_pct']:>8.3g}  {rail['where']}")

    lines += ["", f"MERGED UPPER GRID AT {args.scale:g} TIMES, FED FROM THE TAPS ONLY",
              f"{'rail':<5} {'owner':<8} {'load_mA':>8} {'grid_%':>7} {'own_%':>7} {'total_%':>8} {'limit_%':>8}"]
    for net in args.nets:
        for owner in owners(merged[net]["owners"]):
            entry = merged[net]["owners"][owner]
            limit = merged[net]["share_pct"] if owner == "top" else total_limit
            lines.append(f"{net:<5} {owner:<8} {entry['load_ma']:>8.4f} {entry['grid_pct']:>7.4f} "
                         f"{pct(entry['own_pct']):>7} {pct(entry['total_pct']):>8} {limit:>8g}")
    if level is part:
        lines.append("A copy's total is the grid's drop at its worst TopVia1 plus its own run's drop, both scaled.")
    if level is top:
        lines.append("The top's own cells are held to the grid's share alone, since their drop below TopMetal1 is in")
        lines.append("this level's run above.")
        for net in args.nets:
            lines.append(f"{net} upper grid worst {merged[net]['grid_pct']:.4f}% of {merged[net]['share_pct']:g}%, "
                         f"at {merged[net]['worst'][1]}")
        lines += ["", f"TAPS AT {args.scale:g} TIMES (mA): THIS LEVEL'S RUN, AND THE MERGED GRID",
                  f"{'rail':<5} {'layer':<10} {'x_um':>9} {'y_um':>9} {'alone':>9} {'merged':>9}"]
        lines += tap_rows()

    lines += ["", f"CURRENT DENSITY AT {args.scale:g} TIMES, THIS LEVEL'S RUN",
              "Worst segment on each metal (strap, rail or cell pin) and worst via on each cut layer, as a",
              "share of DCCURRENTDENSITY AVERAGE in the technology LEF.",
              f"{'rail':<5} {'layer':<10} {'limit':>13} {'checked':>8} {'worst_%':>8}  where"]
    held = set()
    for net in args.nets:
        held |= {feed["layer"] for feed in level["feeds"][net]} if level["feed_kind"] == "pins" else set()
        for row in level["density"][net]:
            mark = " *" if row["layer"] in held else ""
            lines.append(f"{net:<5} {row['layer']:<10} {row['limit']:>6} {row['unit']:<6} {row['checked']:>8} "
                         f"{row['worst']:>7.2f}%  {row['where']}{mark}")
    if held:
        lines.append(f"* {', '.join(sorted(held))}: sign-off holds every pin strap at the supply, so this figure is not the")
        lines.append("  straps' current. The merged grid below gives it.")
    lines += ["", f"CURRENT DENSITY AT {args.scale:g} TIMES, MERGED UPPER GRID ({grid_level})",
              f"{'rail':<5} {'layer':<10} {'limit':>13} {'checked':>8} {'worst_%':>8}  where"]
    for net in args.nets:
        for (layer, owner_level), row in merged[net]["density"].items():
            if owner_level == grid_level:
                worst = "-" if row["worst"] is None else f"{row['worst']:.2f}%"
                lines.append(f"{net:<5} {layer:<10} {row['limit']:>6} {row['unit']:<6} {row['checked']:>8} "
                             f"{worst:>8}  {row['where'] or ''}")
    lines += ["", level["density_verdict"], merged_verdict]
    return lines


def tap_rows():
    rows = []
    for net in args.nets:
        alone = list(top["feeds"][net])
        if len(alone) != len(merged[net]["taps"]):
            fail(f"the top's run has {len(alone)} {net} feeds, the merged grid {len(merged[net]['taps'])} taps")
        for layer, x, y, milliamperes in merged[net]["taps"]:
            same = [feed for feed in alone if feed["layer"] == layer
                    and math.isclose((feed["box"][0] + feed["box"][2]) / 2, x, abs_tol=0.006)
                    and math.isclose((feed["box"][1] + feed["box"][3]) / 2, y, abs_tol=0.006)]
            if len(same) != 1:
                fail(f"the merged grid's {net} tap {layer} ({x}, {y}) is no feed of the top's run")
            rows.append(f"{net:<5} {layer:<10} {x:>9.2f} {y:>9.2f} {same[0]['milliamperes']:>9.4f} "
                        f"{milliamperes:>9.4f}")
    return rows


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


write(os.path.join(os.path.dirname(args.part[1]), "power.rpt"),
      level_report(part, lambda owners: [owner for owner in owners if owner != "top"], "partitions"))
write(os.path.join(os.path.dirname(args.top[1]), "power.rpt"),
      level_report(top, lambda owners: ["top"], "top"))


# SUMMARY
lines = [f"Power reports at {args.scale:g} times the workload's power, from {part['folder']} "
         f"(SIGNOFF {part['verdict']}) and {top['folder']} (SIGNOFF {top['verdict']})", "",
         f"{'level':<9} {'rail':<5} {'power_mW':>8} {'current_mA':>10} {'scaled_mA':>9} {'drop_%':>7} {'scaled_%':>8} "
         f"{'budget_%':>8}  worst density, scaled"]
for level in (part, top):
    for net, rail in level["rails"].items():
        worst = max(level["density"][net], key=lambda row: row["worst"])
        lines.append(f"{level['name']:<9} {net:<5} {level['power_mw']:>8.3f} {rail['current_ma']:>10.4f} "
                     f"{args.scale * rail['current_ma']:>9.4f} {rail['drop_pct']:>7.4f} "
                     f"{args.scale * rail['drop_pct']:>8.4f} {args.scale * rail['limit_pct']:>8.3g}  "
                     f"{worst['worst']:.2f}% {worst['layer']}")
lines.append(f"Drops and currents scale with the load, so the scaled figures are the measured ones times "
             f"{args.scale:g}.")

lines += ["", "Activity"]
for level in (part, top):
    start, end = level["window"]
    acquisition = max(0.0, min(level["acquisition"][1], end) - max(level["acquisition"][0], start))
    lines.append(f"{level['name']:<9} run {level['run']} ({level['plusargs']}) on {level['instance']}, "
                 f"{level['corner']}, "
                 f"window {start:.2f} to {end:.2f} ns{' (whole run)' if level['whole_run'] else ''}, "
                 f"acquisition {100 * acquisition / (end - start):.1f}% of it, "
                 f"{level['annotated_pct']:g}% of {level['pins']} pins annotated")

lines += ["", f"Merged upper grid at {args.scale:g} times, fed from the taps only",
          f"{'rail':<5} {'grid_%':>7} {'share_%':>7} {'worst copy':<10} {'total_%':>8} {'limit_%':>7}  worst density"]
for net in args.nets:
    entry = merged[net]
    copy = max((owner for owner in entry["owners"] if owner != "top"), key=lambda owner: entry["owners"][owner]["total_pct"])
    rated = [(row["worst"], layer, owner_level) for (layer, owner_level), row in entry["density"].items()
             if row["worst"] is not None]
    density, layer, owner_level = max(rated)
    lines.append(f"{net:<5} {entry['grid_pct']:>7.4f} {entry['share_pct']:>7g} {copy:<10} "
                 f"{entry['owners'][copy]['total_pct']:>8.4f} {total_limit:>7g}  {density:.2f}% {layer} ({owner_level})")

lines += ["", f"Taps at {args.scale:g} times (mA), the top's run alone and the merged grid",
          f"{'rail':<5} {'layer':<10} {'x_um':>9} {'y_um':>9} {'alone':>9} {'merged':>9}"]
lines += tap_rows()

lines += ["", "Not in the sign-off outputs"]
for level in (part, top):
    if not peak_workload(level):
        lines.append(f"- {level['name']}'s power at the peak workload, since its activity window is not the acquisition "
                     f"window of test=workload.")
lines.append("- The share of nets annotated. Sign-off counts pins.")
for level in (part, top):
    if level["feed_kind"] == "pins":
        layers = sorted({feed["layer"] for net in args.nets for feed in level["feeds"][net]})
        lines.append(f"- {level['name']}'s {', '.join(layers)} current in its own run, where the pin straps are held "
                     f"at the supply.")
lines += ["", f"{part['name']}: {part['density_verdict']}", f"{top['name']}: {top['density_verdict']}", merged_verdict]
write(args.summary, lines)
print("\n".join(lines))
