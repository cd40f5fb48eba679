#!/usr/bin/env python3
import argparse
import os
import re

from script_io import NUMBER, failer, finish, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--state", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"))
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--base", required=True, help="state without fill")
parser.add_argument("--fill", required=True, help="state with fill")
parser.add_argument("--aim", type=float, required=True, help="slack that the project aims at, in ns")
parser.add_argument("--paths", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()
fail = failer("flat_fill_compare")

CHECKS = ("setup", "hold")
FIGURE = re.compile(r"^((?:setup|hold) [a-z ]+?) +(%s) ns at (\S+) from ([^\s,]+)" % NUMBER)
RESULT = re.compile(r"^result (\S+) (\S+): (PASS|FAIL)$")
UNANNOTATED = re.compile(r"^nets without parasitics +(\d+) ")
PATH_GROUP_SIZE = 5


def read_session(folder, mode, corner):
    path = os.path.join(folder, "%s_%s.rpt" % (mode, corner))
    session = {"result": None, "unannotated": None, "figures": {}}
    for line in read_text(path, "session report", fail).splitlines():
        found = FIGURE.match(line)
        if found:
            session["figures"][found.group(1)] = (float(found.group(2)), found.group(4), found.group(3))
        found = RESULT.match(line)
        if found and found.group(1, 2) == (mode, corner):
            session["result"] = found.group(3)
        found = UNANNOTATED.match(line)
        if found:
            session["unannotated"] = int(found.group(1))
    for check in CHECKS:
        if check + " slack" not in session["figures"]:
            fail("no %s slack in %s" % (check, path))
    if session["result"] is None:
        fail("no result line in %s" % path)
    if session["unannotated"] is None:
        fail("no count of nets without parasitics in %s" % path)
    return session


def read_paths(folder, mode, corner, check):
    path = os.path.join(folder, "%s_%s_%s.paths" % (mode, corner, check))
    found = []
    start = end = group = None
    for line in read_text(path, "path report", fail).splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.startswith("Path Group: "):
            group = line.split(": ", 1)[1]
        elif re.match(r"^\s+%s\s+slack \((MET|VIOLATED)\)$" % NUMBER, line):
            if None in (start, end, group):
                fail("a slack without its path in %s" % path)
            found.append((float(line.split()[0]), start, end, group))
            start = end = group = None
    if not found:
        fail("no path in %s" % path)
    return sorted(found)


# The path files of scripts/flat_timing.tcl hold the worst five paths of each judged group, so a
# path missing from one of them is shown as above the last slack of its group there.
def slack_in(paths, start, end, group):
    for slack, first, last, _ in paths:
        if (first, last) == (start, end):
            return "%+.4f" % slack
    in_group = [slack for slack, _, _, path_group in paths if path_group == group]
    if len(in_group) >= PATH_GROUP_SIZE:
        return ">%+.4f" % max(in_group)
    return "none"


names = [name for name, _ in args.state]
for name in (args.base, args.fill):
    if name not in names:
        fail("no state %s among %s" % (name, names))


def row(label, figures):
    slacks = [figures[name][0] for name in names]
    return label + " ".join("%+*.4f" % (WIDTH, slack) for slack in slacks) \
        + " %+*.4f" % (WIDTH, figures[args.fill][0] - figures[args.base][0])


WIDTH = 10
status = 0
header = "%-6s %-7s %-6s " % ("mode", "corner", "check") + " ".join("%*s" % (WIDTH, name) for name in names)
slack_lines = [header + " %*s" % (WIDTH, "change")]
path_lines = [header + "  path"]
other_lines = ["%-6s %-7s %-36s" % ("mode", "corner", "paths") + " ".join("%*s" % (WIDTH, name) for name in names)
               + " %*s" % (WIDTH, "change")]
below_aim = []
other_below_aim = []
for mode in args.modes.split():
    for corner in args.corners.split():
        sessions = {name: read_session(folder, mode, corner) for name, folder in args.state}
        for name, session in sessions.items():
            if session["result"] != "PASS" or session["unannotated"] != 0:
                status = 1
                print("flat_fill_compare: %s %s %s: result %s, %d nets without parasitics"
                      % (name, mode, corner, session["result"], session["unannotated"]))

        # JUDGED SLACK
        for check in CHECKS:
            label = "%-6s %-7s %-6s " % (mode, corner, check)
            slack_lines.append(row(label, {name: sessions[name]["figures"][check + " slack"] for name in names}))
            for name in names:
                slack, start, end = sessions[name]["figures"][check + " slack"]
                if slack < args.aim:
                    below_aim.append("%s %s %s %s: %+.4f ns at %s from %s" % (name, mode, corner, check,
                                                                          slack, end, start))

            paths = {name: read_paths(folder, mode, corner, check) for name, folder in args.state}
            worst = []
            for slack, start, end, group in paths[args.base][:args.paths] + paths[args.fill][:args.paths]:
                if (start, end, group) not in worst:
                    worst.append((start, end, group))
            for start, end, group in worst:
                path_lines.append(label + " ".join("%*s" % (WIDTH, slack_in(paths[name], start, end, group))
                                                   for name in names) + "  %s -> %s" % (start, end))

        # BOUNDARY AND PORT PATHS
        for figure in sessions[args.base]["figures"]:
            if figure in ("setup slack", "hold slack"):
                continue
            if any(figure not in sessions[name]["figures"] for name in names):
                other_lines.append("%-6s %-7s %-36s not in every session" % (mode, corner, figure))
                continue
            other_lines.append(row("%-6s %-7s %-36s" % (mode, corner, figure),
                                   {name: sessions[name]["figures"][figure] for name in names}))
            slack, start, end = sessions[args.fill]["figures"][figure]
            if slack < args.aim:
                other_below_aim.append("%s %s %s %s: %+.4f ns at %s from %s" % (args.fill, mode, corner, figure,
                                                                            slack, end, start))

lines = slack_lines + ["", "worst paths of %s and %s (%s):" % (args.base, args.fill, ", ".join(names))] + path_lines
lines += ["", "judged slack under the %.3f ns aim:" % args.aim] + (below_aim or ["none"])
lines += ["", "for information, the worst path into and out of a partition and at the ports (not judged flat):"]
lines += other_lines
lines += ["", "for information, such paths under the %.3f ns aim with %s:" % (args.aim, args.fill)]
lines += other_below_aim or ["none"]
text = "\n".join(lines)
with open(args.out, "w") as report:
    report.write(text + "\n")
print(text)
finish(status)
