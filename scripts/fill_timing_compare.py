#!/usr/bin/env python3
import argparse
import sys

# Worst slack of each check without and with fill, and the worst paths of either run with their
# slack in both, from the reports of scripts/fill_timing.tcl. Each report holds the worst 20 paths
# of each path group, so a path missing from one run's report is shown as above its last slack.
parser = argparse.ArgumentParser()
parser.add_argument("--row", nargs=4, action="append", required=True, metavar=("LEVEL", "MODE", "BASE", "FILL"))
parser.add_argument("--out", required=True)
parser.add_argument("--paths", type=int, default=3)
args = parser.parse_args()

CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]


def read_report(path):
    found = {}
    with open(path) as report:
        header = report.readline()
        if not header.startswith("mode "):
            sys.exit("fill_timing_compare: %s is no timing report" % path)
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("fill_timing_compare: unreadable line in %s: %s" % (path, line.strip()))
            check, scene, slack, start, end = fields
            found.setdefault((check, scene), []).append((float(slack), start, end))
    for key in CHECKS:
        if key not in found:
            sys.exit("fill_timing_compare: no %s paths at %s in %s" % (key + (path,)))
        found[key].sort()
    return found


def slack_of(paths, start, end):
    found = [slack for slack, first, last in paths if first == start and last == end]
    return "%+.3f" % found[0] if found else ">%+.3f" % paths[-1][0]


lines = ["%-9s %-6s %-11s %10s %10s %8s" % ("level", "mode", "check", "no fill", "fill", "change")]
paths = ["%-9s %-6s %-11s %9s %9s  %s" % ("level", "mode", "check", "no fill", "fill", "path")]
for level, mode, base_path, fill_path in args.row:
    base, fill = read_report(base_path), read_report(fill_path)
    for check, scene in CHECKS:
        before, after = base[(check, scene)], fill[(check, scene)]
        lines.append("%-9s %-6s %-11s %+10.3f %+10.3f %+8.3f" % (level, mode, "%s %s" % (check, scene),
                                                               before[0][0], after[0][0], after[0][0] - before[0][0]))
        worst = []
        for slack, start, end in before[:args.paths] + after[:args.paths]:
            if (start, end) not in worst:
                worst.append((start, end))
        for start, end in worst:
            paths.append("%-9s %-6s %-11s %9s %9s  %s -> %s" % (level, mode, "%s %s" % (check, scene),
                                                              slack_of(before, start, end), slack_of(after, start, end),
                                                              start, end))

text = "\n".join(lines + ["", "worst paths of either run:"] + paths)
open(args.out, "w").write(text + "\n")
print(text)
