#!/usr/bin/env python3
"""Compares the port arcs of a level's Liberty views with its sign-off port figures.

For each port and corner, the view's arc is turned into the slack that a chip would see if it
timed the block through the view with the block's own port budgets: the SDC's input and output
delays, counted from the mean register arrival of the port's clock as the view counts it (from
the clock pin, without the SDC's driving cell, which sign-off's own mean arrival includes), with
the SDC's clock uncertainty and output load. That slack is set beside the slack that sign-off
reports for the same port. Sign-off lists the worst path of each endpoint, so an input's
sign-off slack is the worst of the endpoints whose worst path starts at it.

  input setup   T - setup uncertainty - (mean arrival + max input delay) - setup arc
  input hold    mean arrival + min input delay - hold uncertainty - hold arc
  output setup  T + mean arrival - max output delay - setup uncertainty - clock-to-output
  output hold   clock-to-output - (mean arrival - min output delay) - hold uncertainty

An input whose delay sign-off counts from the clock edge itself (the resets) takes no mean arrival.

Clock-to-output is read from the view's table at the SDC's load plus the output pin's own
capacitance, which write_timing_model sets to the block's net at that port and which a timer adds
to the load, the later of rise and fall for setup and the earlier for hold. The chip must time
the views with propagated clocks: with an ideal clock, OpenSTA takes the clock tree path of the
view's clock pin off every arc.

usage: port_compare.py --view CORNER=LIB ... --clocks CORNER=FILE ... --signoff DIR
           --timing CORNER=FOLDER ... --sdc SDC --kit-lib CORNER=LIB ... --mode func --out FILE
"""
import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict


def fail(message):
    print(f"port_compare: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as channel:
        words = list(tokens(channel.read()))
    position = 0

    def strip(word):
        return word[1:-1] if word.startswith('"') and word.endswith('"') else word

    def statements(group):
        nonlocal position
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return
            name = word
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(strip(words[position]))
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value)
            elif words[position] == "(":
                position += 1
                args = []
                while words[position] != ")":
                    if words[position] != ",":
                        args.append(strip(words[position]))
                    position += 1
                position += 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.complex[name].append(args)
            else:
                fail(f"{path}: cannot read near '{name} {words[position]}'")

    root = Group("root", [])
    statements(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def table_at(table, load):
    values = numbers(table.complex["values"][0])
    if len(values) == 1:
        return values[0]
    index = numbers(table.complex["index_1"][0])
    if len(index) != len(values):
        fail(f"table of {len(values)} values on {len(index)} loads")
    for at in range(len(index) - 1):
        if load <= index[at + 1] or at == len(index) - 2:
            x0, x1 = index[at], index[at + 1]
            y0, y1 = values[at], values[at + 1]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[0]


def view_arcs(path, loads):
    """{port: {'direction': d, 'arcs': {(clock, kind): (early, late)}}} of the library's one cell."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    ports = {}
    for pin in pins:
        name = pin.args[0]
        entry = {"direction": pin.attrs.get("direction", ""), "arcs": {}}
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "")
            clock = timing.attrs.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                values = [numbers(table.complex["values"][0])[0]
                          for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                check = "setup" if kind.startswith("setup") else "hold"
                entry["arcs"][(clock, check)] = (min(values), max(values))
            elif kind in ("rising_edge", "falling_edge"):
                # The output pin's capacitance is the block's own net; a timer adds it to the load.
                load = loads.get(name, 0.0) + float(pin.attrs.get("capacitance", 0.0))
                values = [table_at(table, load) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                entry["arcs"][(clock, "clock_to_output")] = (min(values), max(values))
        ports[name] = entry
    return ports


def liberty_revision(path):
    try:
        with open(path) as channel:
            head = channel.read(4000)
    except OSError:
        return "unreadable"
    match = re.search(r"\$Revision:\s*([^ $]+)", head)
    return match.group(1) if match else "states no revision"


# SIGN-OFF
def read_sdc_delays(path):
    """Port delays, uncertainties and loads from sign-off's effective SDC, in ns and pF."""
    with open(path) as channel:
        text = channel.read().replace("\\\n", " ")
    delays = defaultdict(dict)
    uncertainty = {}
    loads = {}
    cases = {}
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if not clock or not port:
                continue
            sides = ["min"] if "-min" in words else ["max"] if "-max" in words else ["min", "max"]
            for side in sides:
                delays[port.group(1)][side] = {"value": value, "clock": clock.group(1),
                                               "reference": reference.group(1) if reference else ""}
        elif words[0] == "set_clock_uncertainty":
            uncertainty[(words[-1], words[1].lstrip("-"))] = float(words[2])
        elif words[0] == "set_case_analysis":
            port = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if port:
                cases[port.group(1)] = words[1]
        elif words[0] == "set_load":
            port = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if port:
                loads[port.group(1)] = float(words[-3] if words[1] == "-pin_load" else words[1]) / 1000.0
    return delays, uncertainty, loads, cases


def read_facts(path):
    slacks = defaultdict(list)
    references = {}
    periods = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, role, is_port, slack, end, start = fields[1:7]
                slacks[(start if is_port == "0" else end, side)].append((float(slack), role, end, start))
            elif fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
    return slacks, references, periods


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def fmt(value, width=8):
    return f"{value:{width}.3f}" if isinstance(value, float) else f"{value:>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", required=True, help="CORNER=LIB")
    parser.add_argument("--clocks", action="append", required=True,
                        help="CORNER=FILE of 'clock corner mean_ns' lines that the view session wrote")
    parser.add_argument("--kit-lib", action="append", default=[], help="CORNER=LIB the view rests on")
    parser.add_argument("--timing", action="append", required=True, help="CORNER=sign-off timing folder name")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's SDC as written, for its derates and drivers")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = dict(item.split("=", 1) for item in args.view)
    kit_libs = dict(item.split("=", 1) for item in args.kit_lib)
    timing = dict(item.split("=", 1) for item in args.timing)
    clock_files = dict(item.split("=", 1) for item in args.clocks)
    corners = list(views)
    if set(corners) != set(timing) or set(corners) != set(clock_files):
        fail("every view corner needs a sign-off timing folder and a clock file")
    means = {}
    for corner, path in clock_files.items():
        try:
            with open(path) as channel:
                for line in channel:
                    words = line.split()
                    if len(words) == 3:
                        means[(corner, words[0])] = float(words[2])
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(report_path) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")

    rows = []
    figures = {}
    facts = {}
    for corner in corners:
        folder = os.path.join(args.signoff, "timing", args.mode, timing[corner])
        for name in ("effective.sdc", "sta.tsv"):
            if not os.path.isfile(os.path.join(folder, name)):
                fail(f"no {name} in {folder}")
        delays, uncertainty, loads, cases = read_sdc_delays(os.path.join(folder, "effective.sdc"))
        slacks, references, periods = read_facts(os.path.join(folder, "sta.tsv"))
        if not os.path.isfile(views[corner]):
            fail(f"no view {views[corner]}")
        arcs = view_arcs(views[corner], loads)
        facts[corner] = {"references": references, "periods": periods, "uncertainty": uncertainty, "loads": loads}
        for port in sorted(arcs):
            entry = arcs[port]
            direction = entry["direction"]
            checks = ["setup", "hold"] if direction == "input" else ["clock_to_output"]
            for (clock, kind), (early, late) in sorted(entry["arcs"].items()):
                if kind not in checks:
                    continue
                period = periods.get(clock)
                for check in (("setup", "hold") if kind == "clock_to_output" else (kind,)):
                    side = "max" if check == "setup" else "min"
                    budget = delays.get(port, {}).get(side)
                    row = {"port": port, "group": group_of(port), "direction": direction, "clock": clock,
                           "corner": corner, "check": check, "arc": kind,
                           "view": late if kind == "clock_to_output" and check == "setup" else
                                   early if kind == "clock_to_output" else late,
                           "budget": None, "reference": None, "implied": None, "signoff": None,
                           "signoff_role": "", "note": ""}
                    if port in cases:
                        row["note"] = (f"held at {cases[port]} by set_case_analysis in sign-off's {args.mode} mode; "
                                       "the view times it, as the flow leaves it free")
                    elif budget is None or budget["clock"] != clock or period is None:
                        row["note"] = "no budget on this clock in sign-off's SDC"
                    else:
                        if budget["reference"] and (corner, clock) not in means:
                            fail(f"no mean arrival of {clock} at {corner} in {clock_files[corner]}")
                        latency = means[(corner, clock)] if budget["reference"] else 0.0
                        margin = uncertainty.get((clock, check), 0.0)
                        row["budget"] = budget["value"]
                        row["reference"] = latency
                        if direction == "input" and check == "setup":
                            row["implied"] = period - margin - (latency + budget["value"]) - row["view"]
                        elif direction == "input":
                            row["implied"] = latency + budget["value"] - margin - row["view"]
                        elif check == "setup":
                            row["implied"] = period + latency - budget["value"] - margin - row["view"]
                        else:
                            row["implied"] = row["view"] - (latency - budget["value"]) - margin
                        if not budget["reference"]:
                            row["note"] = "budget from the clock port, bounded by set_max_delay in the SDC"
                    found = slacks.get((port, side), [])
                    if direction == "output":
                        found = [item for item in found if item[1].startswith("output")]
                    if found:
                        worst = min(found)
                        row["signoff"] = worst[0]
                        row["signoff_role"] = f"{worst[1]} at {worst[2] if direction == 'input' else worst[3]}"
                    elif not row["note"]:
                        row["note"] = "no sign-off path of its own (not the worst at any endpoint)"
                    rows.append(row)

    # SUMMARY BY GROUP
    lines = []
    say = lines.append
    say(f"# Port arcs of {report.get('name', '?')}'s Liberty views against its sign-off port figures, mode {args.mode}")
    for corner in corners:
        rests = f", rests on {kit_libs[corner]} (revision {liberty_revision(kit_libs[corner])})" if corner in kit_libs else ""
        say(f"# view {corner}: {views[corner]}{rests}")
    say(f"# sign-off: {args.signoff}, verdict {report.get('verdict', '?')}, corners "
        + ", ".join(timing[corner] for corner in corners))
    for corner in corners:
        refs = "; ".join(f"{clock} {means.get((corner, clock), float('nan')):.3f} ns in the view, "
                         f"{latency:.3f} ns at sign-off's reference register {pin}"
                         for clock, (pin, latency) in sorted(facts[corner]["references"].items()))
        say(f"# mean clock arrival at {corner}: {refs}")
    say("#")
    for line in (__doc__.split("\n\n")[1] + "\n\n" + __doc__.split("\n\n")[2] + "\n\n"
                 + __doc__.split("\n\n")[3]).split("\n"):
        say(("# " + line).rstrip())
    say("#")
    say("# delta = view slack - sign-off slack: positive where the view is more optimistic than sign-off.")
    say("")
    say("## Summary by port group (ns)")
    header = (f"{'group':<14} {'dir':<6} {'clock':<8} {'corner':<6} {'check':<6} {'ports':>5} "
              f"{'view arc':>17} {'budget':>7} {'view slack':>10} {'sign-off':>9} {'delta min':>9} {'median':>7} {'max':>7}")
    say(header)
    say("-" * len(header))
    groups = defaultdict(list)
    for row in rows:
        groups[(row["group"], row["direction"], row["clock"], row["corner"], row["check"])].append(row)
    order = {corner: index for index, corner in enumerate(corners)}
    for key in sorted(groups, key=lambda k: (k[1], k[0], k[2], order[k[3]], k[4])):
        members = groups[key]
        views_ = [row["view"] for row in members]
        implied = [row["implied"] for row in members if row["implied"] is not None]
        signoff = [row["signoff"] for row in members if row["signoff"] is not None]
        # A reset's budget counts from the clock port and its sign-off figure is a set_max_delay bound,
        # so it is listed but not compared.
        deltas = [row["implied"] - row["signoff"] for row in members
                  if row["implied"] is not None and row["signoff"] is not None and not row["note"]]
        budgets = sorted({row["budget"] for row in members if row["budget"] is not None})
        say(f"{key[0]:<14} {key[1]:<6} {key[2]:<8} {key[3]:<6} {key[4]:<6} {len(members):>5} "
            f"{min(views_):8.3f}..{max(views_):7.3f} "
            f"{(f'{budgets[0]:.2f}' if len(budgets) == 1 else 'mixed' if budgets else '-'):>7} "
            f"{(f'{min(implied):.3f}' if implied else '-'):>10} {(f'{min(signoff):.3f}' if signoff else '-'):>9} "
            f"{(f'{min(deltas):.3f}' if deltas else '-'):>9} "
            f"{(f'{statistics.median(deltas):.3f}' if deltas else '-'):>7} {(f'{max(deltas):.3f}' if deltas else '-'):>7}")
    say("")

    # OVERALL
    say("## Overall")
    for corner in corners:
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                chosen = [row for row in rows if row["corner"] == corner and row["check"] == check
                          and row["direction"] == direction and row["implied"] is not None
                          and row["signoff"] is not None and not row["note"]]
                if not chosen:
                    continue
                deltas = [row["implied"] - row["signoff"] for row in chosen]
                worst_view = min(chosen, key=lambda row: row["implied"])
                worst_signoff = min(chosen, key=lambda row: row["signoff"])
                say(f"{corner} {check:<5} {direction + 's':<7}: {len(chosen):3d} ports, delta "
                    f"{min(deltas):+.3f} to {max(deltas):+.3f} ns (median {statistics.median(deltas):+.3f}); "
                    f"worst view slack {worst_view['implied']:.3f} at {worst_view['port']}, "
                    f"worst sign-off slack {worst_signoff['signoff']:.3f} at {worst_signoff['port']}")
    negative = [row for row in rows if row["implied"] is not None and row["implied"] < 0]
    say(f"ports whose view slack is negative: {len(negative)}"
        + (": " + ", ".join(sorted({f"{row['port']} ({row['corner']} {row['check']})" for row in negative}))[:2000]
           if negative else ""))
    say("")

    # CONDITIONS THAT DIFFER
    say("## What differs between the two")
    with open(args.sdc) as channel:
        sdc_text = channel.read()
    derates = re.findall(r"^\s*set_timing_derate\s+(.*)$", sdc_text, re.M)
    drivers = re.findall(r"^\s*set_driving_cell\s+(.*)$", sdc_text, re.M)
    signoff_libs = []
    tcl = os.path.join(args.signoff, "timing", args.mode, timing[corners[0]], "sta.tcl")
    if os.path.isfile(tcl):
        with open(tcl) as channel:
            match = re.search(r"set ::so::libs \[list (.*)\]", channel.read())
        if match:
            signoff_libs = re.findall(r'"([^"]+)"', match.group(1))
    say(f"- cell Liberty: the views rest on the kit's cells"
        + "".join(f", {corner} {liberty_revision(kit_libs[corner])}" for corner in corners if corner in kit_libs)
        + "; sign-off timed the top's cells with "
        + (", ".join(f"{os.path.basename(lib)} ({liberty_revision(lib)})" for lib in signoff_libs
                     if "stdcell" in os.path.basename(lib)) or "a Liberty that its script does not name")
        + f" at {timing[corners[0]]}.")
    say(f"- on-chip variation: sign-off applies the SDC's derates ({'; '.join(derates) or 'none'}). "
        "A port budget there starts from the reference register's late clock arrival and is captured at the "
        "early one, with no credit for their common clock path. The views are written with no derate, for the "
        "chip to derate them.")
    say(f"- input drivers: sign-off drives every input through the SDC's driving cell "
        f"({'; '.join(drivers) or 'none'}); the views are written without it, so their input arcs start from an "
        "ideal edge at the port and the chip's own driver adds its delay and slew.")
    say("- clock: the views count from the clock pin with zero source latency and carry the insertion delay in "
        "their arcs. Sign-off's mean arrival also holds the SDC's driving cell on the clock port, its delay and "
        "the slew that it gives the first tree buffer, so it is later than the view's by the difference above. "
        "The chip's own clock driver takes its place.")
    say("- clock-to-output: write_timing_model keeps the latest path of each output at each corner, so the fast "
        "view's clock-to-output is the fast corner's latest arrival, and an output hold figure from it is "
        "optimistic against sign-off's earliest path.")
    say("- inputs: each input's setup and hold arcs are the worst over all registers it reaches; sign-off lists "
        "one worst path per endpoint, so an input that is never the worst at any endpoint has no sign-off figure.")
    say("")

    # PER PORT
    say("## Per port (ns)")
    header = (f"{'port':<16} {'dir':<6} {'clock':<8} {'corner':<6} {'check':<6} {'view arc':>9} {'budget':>7} "
              f"{'mean clk':>8} {'view slack':>10} {'sign-off':>9} {'delta':>7}  sign-off path / note")
    say(header)
    say("-" * len(header))
    for row in sorted(rows, key=lambda r: (r["direction"], r["group"], r["port"], order[r["corner"]], r["check"])):
        delta = (row["implied"] - row["signoff"]
                 if row["implied"] is not None and row["signoff"] is not None else None)
        arc = row["view"]
        say(f"{row['port']:<16} {row['direction']:<6} {row['clock']:<8} {row['corner']:<6} {row['check']:<6} "
            f"{arc:9.3f} {fmt(row['budget'] if row['budget'] is not None else '-', 7)} "
            f"{fmt(row['reference'] if row['reference'] is not None else '-', 8)} "
            f"{fmt(row['implied'] if row['implied'] is not None else '-', 10)} "
            f"{fmt(row['signoff'] if row['signoff'] is not None else '-', 9)} "
            f"{fmt(delta if delta is not None else '-', 7)}  {row['signoff_role']}{('; ' if row['signoff_role'] and row['note'] else '')}{row['note']}")

    ports = {row["port"] for row in rows}
    if not ports:
        fail("no port arcs compared")
    with open(args.out + ".partial", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(args.out + ".partial", args.out)
    print(f"port_compare: {len(ports)} ports, {len(rows)} checks, {args.out}")


if __name__ == "__main__":
    main()
