import argparse
import csv
import json
import math
import os
import re
import shlex
import tomllib

import script_io

NUMBER = script_io.NUMBER


fail = script_io.failer("POWER RUNS")


def read_text(path, what):
    return script_io.read_text(path, what, fail)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if not isinstance(report, dict) or not report.get("name"):
        fail(f"{path} gives no name")
    return report


def power_mw(report, folder):
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        fail(f"{folder}: the power check did not pass ({'not run' if check is None else check.get('status')})")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{folder} has no figure power_mw")
    return float(value)


# The activity command names the window that sign-off counted, to the nanosecond.
def activity_window(folder):
    path = os.path.join(folder, "activity", "run.log.cmd")
    window = {}
    for word in shlex.split(read_text(path, "activity command")):
        found = re.match(rf"\+so_(from|to)_ns=({NUMBER})$", word)
        if found:
            window[found.group(1)] = float(found.group(2))
    if set(window) != {"from", "to"} or not window["to"] > window["from"]:
        fail(f"{path} gives no window with so_from_ns and so_to_ns")
    return window["from"], window["to"]


# SUB-WINDOWS
def windows(args):
    start, end = activity_window(args.signoff)
    count = int((end - start) // args.width_ns)
    if count < 1:
        fail(f"{args.signoff}: the window {start:.0f} to {end:.0f} ns holds no {args.width_ns:g} ns sub-window")
    for index in range(count):
        print(f"{index:03d} {start + index * args.width_ns:.1f} {start + (index + 1) * args.width_ns:.1f}")


# CONFIGURATION
# The committed configuration is copied with its database, its window or corner and any block
# power replaced. Paths under the database's folder follow the database, so that a block's own
# GDS, netlist and views stay the ones that were signed off with it.
def parse(text, path):
    try:
        return tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def included(table):
    value = table.get("include", [])
    return [value] if isinstance(value, str) else list(value)


# Read with every included file added in, as sign-off reads it.
def merged(path):
    table = parse(read_text(path, "configuration"), path)
    whole = {}
    for name in included(table):
        add_table(whole, merged(name))
    add_table(whole, table)
    whole.pop("include", None)
    return whole


def add_table(whole, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(whole.get(key), dict):
            add_table(whole[key], value)
        elif isinstance(value, list) and isinstance(whole.get(key), list):
            whole[key] = whole[key] + value
        else:
            whole[key] = value


def files_folder(path):
    odb = merged(path).get("files", {}).get("odb")
    if not isinstance(odb, str):
        fail(f"{path} has no files.odb")
    return os.path.dirname(odb)


def move_folder(text, old, new):
    return re.sub(rf'"{re.escape(old)}(?=[/"])', f'"{new}', text)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


HEADER = re.compile(r'^\[\[?[\w.\-" ]+\]\]?\s*(#.*)?$', re.M)
INCLUDE = re.compile(r'^include\s*=\s*(\[[^\]]*\]|"[^"]*")[^\n]*\n?', re.M)


def split_root(text, path):
    found = HEADER.search(text)
    root, tables = (text[:found.start()], text[found.start():]) if found else (text, "")
    root = INCLUDE.sub("", root, count=1)
    if "include" in parse(root, path):
        fail(f"{path}: cannot take its include line apart")
    return root.strip("\n"), tables.strip("\n")


# Sign-off lets no file set a key again that an included file sets, even to replace it. An included
# file that holds the power table or a path that moves is therefore written out in the copy, and
# the others stay included.
def flatten(path, folders, kept, roots, tables):
    root, rest = split_root(read_text(path, "configuration"), path)
    for name in included(parse(read_text(path, "configuration"), path)):
        table = merged(name)
        moves = any(value == folder or value.startswith(folder + "/") for value in strings(table) for folder in folders)
        if "power" in table or moves:
            flatten(name, folders, kept, roots, tables)
            roots[-1] = f"# From {name}\n{roots[-1]}" if roots[-1] else ""
            tables[-1] = f"# From {name}\n{tables[-1]}" if tables[-1] else ""
        elif name not in kept:
            kept.append(name)
    roots.append(root)
    tables.append(rest)


def flattened(path, folders):
    kept, roots, tables = [], [], []
    flatten(path, folders, kept, roots, tables)
    # The file's own root keys lead, since the included files' root keys follow them.
    parts = [roots[-1]] + roots[:-1] + tables
    text = "\n\n".join(part for part in parts if part) + "\n"
    if kept:
        text = "include = [" + ", ".join(f'"{name}"' for name in kept) + "]\n" + text
    return text


# The top reads the block's sign-off report where its macro names one, which must then be the
# block's own sign-off run beside the database.
def report_folders(path, block, folder):
    read_report(folder)
    reports = [macro["report"] for macro in merged(path).get("macro", []) if macro.get("name") == block and "report" in macro]
    return [(os.path.dirname(report), os.path.abspath(folder)) for report in reports]


def set_power_key(text, key, value, path):
    lines = text.splitlines()
    try:
        head = lines.index("[power]")
    except ValueError:
        lines.append("")
        lines.append("[power]")
        head = len(lines) - 1
    end = next((number for number in range(head + 1, len(lines)) if lines[number].startswith("[")), len(lines))
    found = [number for number in range(head + 1, end) if re.match(rf"{re.escape(key)}\s*=", lines[number])]
    if len(found) > 1:
        fail(f"{path} sets power.{key} twice")
    if found:
        lines[found[0]] = f"{key} = {value}"
    else:
        while end > head + 1 and not lines[end - 1].strip():
            end -= 1
        lines.insert(end, f"{key} = {value}")
    return "\n".join(lines) + "\n"


def config(args):
    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    database = os.path.abspath(args.database)
    moves = [(files_folder(args.config), os.path.dirname(database))]
    if args.block_config:
        if not os.path.isfile(args.block_database):
            fail(f"no database at {args.block_database}")
        moves.append((files_folder(args.block_config), os.path.dirname(os.path.abspath(args.block_database))))
    if args.block_signoff:
        moves += report_folders(args.config, args.block_power[0], args.block_signoff)
    text = flattened(args.config, [old for old, new in moves])
    text = re.sub(r'(?m)^odb\s*=\s*"[^"]*"', f'odb = "{database}"', text, count=1)
    for old, new in moves:
        text = move_folder(text, old, new)
    made = f"the configuration made from {args.config}"
    parse(text, made)

    if args.window:
        text = set_power_key(text, "from_ns", f"{args.window[0]:.1f}", args.config)
        text = set_power_key(text, "to_ns", f"{args.window[1]:.1f}", args.config)
    if args.corner:
        if "corner" in parse(text, made).get("power", {}):
            fail(f"{args.config} already sets power.corner")
        text = set_power_key(text, "corner", f'"{args.corner}"', args.config)
    if args.block_power:
        name, folder = args.block_power
        text = set_power_key(text, f"macro_mw.{name}", f"{power_mw(read_report(folder), folder):.6f}", args.config)

    name = os.path.splitext(os.path.basename(args.config))[0]
    head = (f"# Made by scripts/power_runs.py from {args.config} for {os.path.basename(args.out)}; "
            f"database sha256 {script_io.sha256(database)}\n")
    if "name" not in parse(text, made):
        head += f'name = "{name}"\n'
    text = head + text
    power = parse(text, made).get("power", {})
    if args.window and (power.get("from_ns"), power.get("to_ns")) != tuple(args.window):
        fail(f"{made} does not hold the window {args.window}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.isfile(args.out) and read_text(args.out, "configuration") == text:
        return
    with open(args.out, "w") as stream:
        stream.write(text)


# WINDOW TABLE
def window_runs(runs, planned):
    found = []
    for index, start, end in planned:
        folder = os.path.join(runs, f"w{index}")
        report = read_report(folder)
        if activity_window(folder) != (start, end):
            fail(f"{folder} counted {activity_window(folder)}, not the sub-window {start:.1f} to {end:.1f} ns")
        found.append((index, start, end, power_mw(report, folder)))
    return found


def windows_table(args):
    planned = []
    for number, line in enumerate(read_text(args.windows, "list of sub-windows").splitlines(), start=1):
        found = re.match(rf"(\d+) ({NUMBER}) ({NUMBER})$", line)
        if found is None:
            fail(f"{args.windows}:{number}: cannot read '{line}'")
        planned.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not planned:
        fail(f"{args.windows} lists no sub-window")

    levels = []
    for signoff, runs in (args.part, args.top):
        report = read_report(signoff)
        whole = activity_window(signoff)
        if planned[0][1] < whole[0] or planned[-1][2] > whole[1]:
            fail(f"the sub-windows reach outside {signoff}'s window {whole[0]:.1f} to {whole[1]:.1f} ns")
        levels.append((report["name"], signoff, power_mw(report, signoff), whole, window_runs(runs, planned)))

    width = planned[0][2] - planned[0][1]
    lines = [f"Power over {width / 1000:g} us sub-windows of sign-off's activity window, each level's own power check "
             f"on the sub-window", "",
             f"{'level':<12} {'windows':>7} {'min_mW':>8} {'min_at_ns':>10} {'mean_mW':>8} {'max_mW':>8} {'max_at_ns':>10} "
             f"{'spread_%':>8} {'signoff_mW':>10} {'mean/signoff':>12}"]
    for name, signoff, whole_mw, whole, runs in levels:
        values = [run[3] for run in runs]
        low, high = min(runs, key=lambda run: run[3]), max(runs, key=lambda run: run[3])
        mean = sum(values) / len(values)
        lines.append(f"{name:<12} {len(runs):>7} {low[3]:>8.3f} {low[1]:>10.0f} {mean:>8.3f} {high[3]:>8.3f} "
                     f"{high[1]:>10.0f} {100 * (high[3] - low[3]) / mean:>8.2f} {whole_mw:>10.3f} "
                     f"{mean / whole_mw:>12.4f}")
    lines.append("")
    for name, signoff, whole_mw, whole, runs in levels:
        left = whole[1] - runs[-1][2]
        lines.append(f"{name}: sign-off counted {whole[0]:.1f} to {whole[1]:.1f} ns ({signoff}); "
                     f"{len(runs)} sub-windows from {runs[0][1]:.1f} ns"
                     + (f", the last {left:.1f} ns in none" if left > 0 else ""))
    lines.append("spread_% is (max - min) / mean. The top's figure holds each partition copy at its own "
                 "sub-window's power.")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["from_ns", "to_ns"] + [f"{name}_mw" for name, *_ in levels])
        for rows in zip(*(runs for *_, runs in levels)):
            writer.writerow([f"{rows[0][1]:.1f}", f"{rows[0][2]:.1f}"] + [f"{row[3]:.4f}" for row in rows])
    print("\n".join(lines))


# CORNER TABLE
# Both summaries come from power_report.py, whose rows are read back here.
def summary_rows(path):
    levels, grid, verdicts = {}, {}, []
    for line in read_text(path, "power report summary").splitlines():
        row = re.match(rf"(\S+)\s+(VDD|VSS)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                       rf"({NUMBER})\s+({NUMBER})% (\S+)$", line)
        merged = re.match(rf"(VDD|VSS)\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})% (.+)$", line)
        activity = re.match(r"(\S+)\s+run .*?, (\S+), window ", line)
        if row:
            levels.setdefault(row.group(1), {})[row.group(2)] = {
                "power": float(row.group(3)), "drop": float(row.group(6)), "scaled": float(row.group(7)),
                "density": float(row.group(9)), "layer": row.group(10)}
        elif merged:
            grid[merged.group(1)] = {"copy": merged.group(4), "total": float(merged.group(5)),
                                     "density": float(merged.group(7))}
        elif activity:
            levels.setdefault(activity.group(1), {})["corner"] = activity.group(2)
        elif re.match(r"(\S+: )?(CURRENT DENSITY|MERGED GRID) ", line):
            verdicts.append(line)
    if len(levels) != 2 or any(set(level) != {"VDD", "VSS", "corner"} for level in levels.values()) or \
            set(grid) != {"VDD", "VSS"} or len(verdicts) != 3:
        fail(f"{path}: the level, merged grid or verdict rows are not all there")
    return levels, grid, verdicts


def supply_volts(folder):
    volts = set()
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, "ir", f"{net}.log")
        volts |= {float(value) for value in re.findall(rf"^Supply voltage\s*:\s*({NUMBER}) V\s*$",
                                                         read_text(path, "drop log"), re.M)}
    volts.discard(0.0)
    if len(volts) != 1:
        fail(f"{folder}/ir: no single supply voltage")
    return volts.pop()


def corner_table(args):
    typical, typical_grid, _ = summary_rows(args.typical)
    fast, fast_grid, fast_verdicts = summary_rows(args.fast)
    if typical.keys() != fast.keys():
        fail(f"{args.typical} and {args.fast} hold different levels")
    for folder in args.fast_signoff:
        if not math.isclose(supply_volts(folder), args.volts):
            fail(f"{folder} ran its drop at {supply_volts(folder):g} V, and the merged grid at {args.volts:g} V")
    lines = [f"Typical against fast corner: each level's power, static drop and current density at "
             f"{args.scale:g} times", "",
             f"{'level':<12} {'corner':<16} {'power_mW':>9} {'VDD_%':>7} {'VSS_%':>7} {'scaled_%':>8} "
             f"{'density_%':>9}  layer"]
    for name in typical:
        for corner, level in ((typical[name]["corner"], typical[name]), (fast[name]["corner"], fast[name])):
            worst = max((level["VDD"], level["VSS"]), key=lambda rail: rail["density"])
            lines.append(f"{name:<12} {corner:<16} {level['VDD']['power']:>9.3f} {level['VDD']['drop']:>7.4f} "
                         f"{level['VSS']['drop']:>7.4f} {max(level['VDD']['scaled'], level['VSS']['scaled']):>8.4f} "
                         f"{worst['density']:>9.2f}  {worst['layer']}")
        ratio = fast[name]["VDD"]["power"] / typical[name]["VDD"]["power"]
        lines.append(f"{name:<12} fast / typical {ratio:>10.3f}")
    lines += ["", f"{'grid':<12} {'corner':<16} {'rail':<5} {'worst copy':<10} {'total_%':>8} {'density_%':>9}"]
    for corner, grid in (("typical", typical_grid), ("fast", fast_grid)):
        for net in ("VDD", "VSS"):
            lines.append(f"{'merged':<12} {corner:<16} {net:<5} {grid[net]['copy']:<10} {grid[net]['total']:>8.4f} "
                         f"{grid[net]['density']:>9.2f}")
    lines += ["", "Drops are in % of each corner's supply. The fast corner is a sensitivity and no sign-off item.",
              *fast_verdicts]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


parser = argparse.ArgumentParser(prog="python3 scripts/power_runs.py")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("windows", help="sub-windows of a sign-off run's activity window")
command.add_argument("--signoff", required=True)
command.add_argument("--width-ns", type=float, required=True)
command.set_defaults(run=windows)

command = commands.add_parser("config", help="a copy of a sign-off configuration for one power run")
command.add_argument("--config", required=True)
command.add_argument("--database", required=True)
command.add_argument("--block-config", help="the hardened block's configuration, whose folder moves too")
command.add_argument("--block-database")
command.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
command.add_argument("--corner")
command.add_argument("--block-power", nargs=2, metavar=("MACRO", "SIGNOFF"), help="power.macro_mw from that run")
command.add_argument("--block-signoff", help="the block's sign-off run, for a macro report that the top names")
command.add_argument("--out", required=True)
command.set_defaults(run=config)

command = commands.add_parser("windows-table", help="power of every sub-window at both levels")
command.add_argument("--windows", required=True)
command.add_argument("--part", nargs=2, required=True, metavar=("SIGNOFF", "RUNS"))
command.add_argument("--top", nargs=2, required=True, metavar=("SIGNOFF", "RUNS"))
command.add_argument("--report", required=True)
command.add_argument("--csv", required=True)
command.set_defaults(run=windows_table)

command = commands.add_parser("corner-table", help="typical against fast power reports")
command.add_argument("--typical", required=True)
command.add_argument("--fast", required=True)
command.add_argument("--fast-signoff", nargs=2, required=True)
command.add_argument("--volts", type=float, required=True)
command.add_argument("--scale", type=float, required=True)
command.add_argument("--report", required=True)
command.set_defaults(run=corner_table)

args = parser.parse_args()
if args.command == "config" and bool(args.block_config) != bool(args.block_database):
    fail("give --block-config and --block-database together")
if args.command == "config" and args.block_signoff and not args.block_power:
    fail("give --block-signoff with --block-power, which names the macro")
if args.command == "windows" and not args.width_ns > 0:
    fail(f"width {args.width_ns} out of range")
args.run(args)
