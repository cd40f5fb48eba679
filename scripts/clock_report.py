#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

SESSION = re.compile(r"session (\S+) (\S+)")
SINK = re.compile(r"sink (\S+) (\S+) (\S+) (register|sram) (\S+) ([01]) (-?[0-9]+\.[0-9]+)")
PAIR = re.compile(r"pair (\S+) (\S+) (\S+)")
END = re.compile(r"end ([0-9]+) ([0-9]+)")

TOP_TREE = "top {} tree"
PORTS = "port registers {}"
CLOCKS = ("core_clk", "reg_clk")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)

    def judge(self, value, bar):
        if not math.isfinite(value) or value > bar:
            return "FAIL"
        return "pass"


def read_session(path, mode, corner, report):
    """Returns {pin: (clock, owner, kind, branch, port, arrival)} and [(launch, capture, through)]."""
    sinks = {}
    pairs = []
    lines = path.read_text().splitlines()
    if not lines or SESSION.fullmatch(lines[0]) is None:
        report.fail(f"{path}: no session line")
        return None
    if SESSION.fullmatch(lines[0]).groups() != (mode, corner):
        report.fail(f"{path}: holds '{lines[0]}', not {mode} {corner}")
        return None
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            report.fail(f"{path}:{number}: line after the end count")
            return None
        sink = SINK.fullmatch(line)
        pair = PAIR.fullmatch(line)
        end = END.fullmatch(line)
        if sink:
            pin, clock, owner, kind, branch, port, arrival = sink.groups()
            if pin in sinks:
                report.fail(f"{path}:{number}: {pin} listed twice")
                return None
            if clock not in CLOCKS:
                report.fail(f"{path}:{number}: {pin} is clocked by {clock}, which is none of {', '.join(CLOCKS)}")
                return None
            sinks[pin] = (clock, owner, kind, branch, port == "1", float(arrival))
        elif pair:
            pairs.append(pair.groups())
        elif end:
            ended = True
            if (int(end.group(1)), int(end.group(2))) != (len(sinks), len(pairs)):
                report.fail(f"{path}: {len(sinks)} sinks and {len(pairs)} pairs read, "
                            f"the end line counts {end.group(1)} and {end.group(2)}")
                return None
        else:
            report.fail(f"{path}:{number}: cannot parse '{line[:80]}'")
            return None
    if not ended:
        report.fail(f"{path}: no end line, the file is cut")
        return None
    for launch, capture, through in pairs:
        for pin in (launch, capture):
            if pin not in sinks:
                report.fail(f"{path}: pair through {through} names {pin}, which is no sink")
                return None
    return sinks, pairs


def group_sinks(sinks, copies, session, report):
    """Returns {group: [pins]} and {group: clock}."""
    groups = {}
    clocks = {}
    for pin, (clock, owner, kind, branch, port, arrival) in sinks.items():
        if owner == "top":
            names = [TOP_TREE.format(clock) if branch == "tree" else f"gate {branch}"]
            if port:
                names.append(PORTS.format(clock))
        elif owner in copies:
            names = [owner]
        else:
            report.fail(f"{session}: {pin} belongs to {owner}, which is no partition copy")
            continue
        for name in names:
            groups.setdefault(name, []).append(pin)
            if clocks.setdefault(name, clock) != clock:
                report.fail(f"{session}: group {name} holds both {clocks[name]} and {clock}")
    return groups, clocks


def mean(values):
    return sum(values) / len(values)


def judge_session(mode, corner, sinks, pairs, copies, window, report):
    """Reports one session and returns {group: (clock, offset from the reference)}."""
    session = f"{mode} {corner}"
    spread_bar = 2 * window
    arrival = {pin: value[5] for pin, value in sinks.items()}
    groups, clocks = group_sinks(sinks, copies, session, report)

    expected = [TOP_TREE.format(clock) for clock in CLOCKS] + [PORTS.format(clock) for clock in CLOCKS] + copies
    for name in expected:
        if name not in groups:
            report.fail(f"{session}: no sinks in group {name}")
    if not any(name.startswith("gate ") for name in groups):
        report.fail(f"{session}: no gated branch of the top")

    references = {}
    for clock in CLOCKS:
        name = PORTS.format(clock)
        if name in groups:
            references[clock] = mean([arrival[pin] for pin in groups[name]])
    report.say(f"# {session}")
    report.say("reference: " + ", ".join(
        f"{clock} {references[clock]:.3f} ns (mean of {len(groups[PORTS.format(clock)])} port registers)"
        for clock in CLOCKS if clock in references))
    report.say()

    # GROUPS
    report.say(f"{'group':<40} {'clock':<9} {'sinks':>5} {'min':>7} {'mean':>7} {'max':>7} "
               f"{'spread':>7} {'offset':>7}  result")
    offsets = {}
    gates = [name for name in groups if name.startswith("gate ")]
    gates.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", name)])
    order = expected[:4] + gates + copies
    for name in order:
        if name not in groups:
            continue
        times = [arrival[pin] for pin in groups[name]]
        clock = clocks[name]
        spread = max(times) - min(times)
        results = [("spread", report.judge(spread, spread_bar))]
        offset_text = ""
        if clock not in references:
            report.fail(f"{session}: no reference for {clock}")
        elif name != PORTS.format(clock):
            offset = mean(times) - references[clock]
            offsets[name] = (clock, offset)
            offset_text = f"{offset:+.3f}"
            results.append(("offset", report.judge(abs(offset), window)))
        failed = [label for label, verdict in results if verdict != "pass"]
        report.say(f"{name:<40} {clock:<9} {len(times):>5} {min(times):>7.3f} {mean(times):>7.3f} "
                   f"{max(times):>7.3f} {spread:>7.3f} {offset_text:>7}  "
                   + ("FAIL " + ", ".join(failed) if failed else "pass"))
        for label in failed:
            value = spread if label == "spread" else offset
            bar = spread_bar if label == "spread" else window
            report.fail(f"{session}: {name} {label} {value:+.3f} ns, bar {bar:.3f}")
    report.say(f"Spread is max minus min, bar {spread_bar:.3f} ns. Offset is the group's mean less the "
               f"reference of its clock (the mean of its port registers), bar {window:.3f} ns.")
    report.say()

    # PORT REGISTERS
    for clock in CLOCKS:
        name = PORTS.format(clock)
        if name not in groups or clock not in references:
            continue
        pin = max(groups[name], key=lambda pin: abs(arrival[pin] - references[clock]))
        distance = abs(arrival[pin] - references[clock])
        verdict = report.judge(distance, window)
        report.say(f"{name}: farthest from their mean {distance:.3f} ns at {pin}, bar {window:.3f}  {verdict}")
        if verdict != "pass":
            report.fail(f"{session}: {name} {distance:.3f} ns from their mean at {pin}, bar {window:.3f}")
    report.say()

    # BOUNDARY PAIRS
    # Skew is the capture's arrival less the launch's: negative takes from setup, positive from hold.
    report.say(f"{'boundary':<24} {'pairs':>6} {'skew min':>9} {'skew max':>9}  worst pair")
    by_copy = {}
    for launch, capture, through in pairs:
        owners = (sinks[launch][1], sinks[capture][1])
        if "top" not in owners:
            label = f"{owners[0]} to {owners[1]}"
            copy = owners[0]
        elif owners[0] == "top":
            label = f"into {owners[1]}"
            copy = owners[1]
        else:
            label = f"out of {owners[0]}"
            copy = owners[0]
        by_copy.setdefault(copy, {}).setdefault(label, []).append((launch, capture))
    for copy in copies:
        if copy not in by_copy:
            report.fail(f"{session}: no register pair across the boundary of {copy}")
            continue
        for direction in (f"into {copy}", f"out of {copy}"):
            if direction not in by_copy[copy]:
                report.fail(f"{session}: no register pair {direction}")
    for copy in sorted(by_copy):
        for label in sorted(by_copy[copy]):
            found = by_copy[copy][label]
            skews = [arrival[capture] - arrival[launch] for launch, capture in found]
            launch, capture = max(found, key=lambda pair: abs(arrival[pair[1]] - arrival[pair[0]]))
            worst = arrival[capture] - arrival[launch]
            verdict = report.judge(abs(worst), spread_bar)
            report.say(f"{label:<24} {len(found):>6} {min(skews):>+9.3f} {max(skews):>+9.3f}  "
                       f"{worst:+.3f} {launch} to {capture}  {verdict}")
            if verdict != "pass":
                report.fail(f"{session}: {label} skew {worst:+.3f} ns from {launch} to {capture}, "
                            f"bar {spread_bar:.3f}")
    report.say(f"Each pair's skew against {spread_bar:.3f} ns either way.")
    report.say()

    # SPINE REGISTERS
    # The partition's budgets count from the copy's own mean, and the spine registers at its ports
    # must sit within the window of it, as must the copy's own registers on those paths.
    report.say(f"{'copy':<8} {'mean':>7} {'spine':>6} {'spine mean':>10} {'offset':>7} "
               f"{'farthest spine':>14} {'farthest copy':>13}  result")
    for copy in copies:
        if copy not in groups or copy not in by_copy:
            continue
        copy_mean = mean([arrival[pin] for pin in groups[copy]])
        spine = set()
        inside = set()
        for found in by_copy[copy].values():
            for launch, capture in found:
                for pin in (launch, capture):
                    if sinks[pin][1] == "top":
                        spine.add(pin)
                    elif sinks[pin][1] == copy:
                        inside.add(pin)
        if not spine or not inside:
            report.fail(f"{session}: no spine register or no register of {copy} on its boundary pairs")
            continue
        spine_mean = mean([arrival[pin] for pin in spine])
        far_spine = max(spine, key=lambda pin: abs(arrival[pin] - copy_mean))
        far_inside = max(inside, key=lambda pin: abs(arrival[pin] - copy_mean))
        figures = [("offset", abs(spine_mean - copy_mean), ""),
                   ("farthest spine register", abs(arrival[far_spine] - copy_mean), far_spine),
                   ("farthest copy register", abs(arrival[far_inside] - copy_mean), far_inside)]
        failed = [figure for figure in figures if report.judge(figure[1], window) != "pass"]
        report.say(f"{copy:<8} {copy_mean:>7.3f} {len(spine):>6} {spine_mean:>10.3f} "
                   f"{spine_mean - copy_mean:>+7.3f} {figures[1][1]:>14.3f} {figures[2][1]:>13.3f}  "
                   + ("FAIL " + ", ".join(figure[0] for figure in failed) if failed else "pass"))
        for label, value, pin in failed:
            report.fail(f"{session}: {copy} {label} {value:.3f} ns from the copy's mean"
                        + (f" at {pin}" if pin else "") + f", bar {window:.3f}")
    report.say(f"Distances from the copy's mean, each against {window:.3f} ns.")
    report.say()
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--copies", required=True)
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    copies = arguments.copies.split()
    window = arguments.window
    report = Report()

    if window <= 0 or not modes or not copies:
        report.fail("no window, mode or copy to judge")
    for corner in ("slow", "fast"):
        if corner not in corners:
            report.fail(f"no {corner} corner, so the change between the corners is not measured")
    report.say(f"window {window:.3f} ns from a mean, spread {2 * window:.3f} ns")
    report.say()

    offsets = {}
    gates = {}
    for mode in modes:
        for corner in corners:
            path = arguments.folder / f"{mode}_{corner}.clock"
            if not path.is_file():
                report.fail(f"{mode} {corner}: no arrivals at {path}")
                continue
            session = read_session(path, mode, corner, report)
            if session is None:
                continue
            sinks, pairs = session
            offsets[mode, corner] = judge_session(mode, corner, sinks, pairs, copies, window, report)
            gates[mode, corner] = {name for name in offsets[mode, corner] if name.startswith("gate ")}
    if len({frozenset(names) for names in gates.values()}) > 1:
        report.fail("the top's gated branches differ between sessions")

    # CORNERS
    # Each group's offset from its clock's reference at the slow and the fast corner, with the change.
    for mode in modes:
        if (mode, "slow") not in offsets or (mode, "fast") not in offsets:
            continue
        slow = offsets[mode, "slow"]
        fast = offsets[mode, "fast"]
        report.say(f"# {mode}: offsets from the reference, slow and fast")
        report.say(f"{'group':<40} {'slow':>7} {'fast':>7} {'change':>7}")
        for name in slow:
            if name not in fast:
                report.fail(f"{mode}: group {name} is missing at the fast corner")
                continue
            report.say(f"{name:<40} {slow[name][1]:>+7.3f} {fast[name][1]:>+7.3f} "
                       f"{fast[name][1] - slow[name][1]:>+7.3f}")
        for name in fast:
            if name not in slow:
                report.fail(f"{mode}: group {name} is missing at the slow corner")
        report.say(f"Each offset is judged against {window:.3f} ns at its own corner.")
        report.say()

    for failure in report.failures:
        report.say(f"fail {failure}")
    report.say(f"clock figures: {'FAIL' if report.failures else 'PASS'}")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
