import argparse
import os
import sys

WORST = 200
CLOSE_NS = 0.2
LISTED = 6


def fail(message):
    print(f"WIRE RC ERROR: {message}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser(prog="scripts/wire_rc_compare.py")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "ROUTED", "DETOURS"),
                    help="block name, timing report of its routed database on extracted wires, detoured nets")
parser.add_argument("--row", nargs=3, action="append", required=True, metavar=("LEVEL", "LABEL", "REPORT"),
                    help="a timing report of scripts/wire_rc_timing.tcl to hold against the level's routed one")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# TIMING REPORTS
# Each endpoint keeps its worst slack over the path groups.
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no timing report at {path}")
    figures = {}
    slacks = {"max": {}, "min": {}}
    paths = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[0] == "stage":
                continue
            if fields[0] in ("setup_wns", "setup_tns", "hold_wns") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] in slacks and len(fields) == 3:
                slack = float(fields[2])
                slacks[fields[0]][fields[1]] = min(slack, slacks[fields[0]].get(fields[1], slack))
            elif fields[0] == "path" and len(fields) >= 2:
                paths[fields[1]] = {net.replace("\\", "") for net in fields[2:]}
            else:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if len(figures) != 3 or not slacks["max"] or not slacks["min"]:
        fail(f"{path} lacks its slack figures or endpoints")
    return figures, slacks, paths


def spread(differences):
    if not differences:
        return "none"
    differences = sorted(differences)
    count = len(differences)
    close = sum(abs(value) <= CLOSE_NS for value in differences)
    return (f"{differences[count // 2]:+.3f} [{differences[count // 10]:+.3f}, {differences[(9 * count) // 10]:+.3f}] "
            f"{close}/{count}")


lines = []
levels = {}
for level, routed_path, detours_path in args.level:
    if not os.path.isfile(detours_path):
        fail(f"no list of detoured nets at {detours_path}")
    with open(detours_path) as stream:
        detoured = {line.strip().replace("\\", "") for line in stream if line.strip()}
    levels[level] = (read_report(routed_path), detoured)

for level, ((figures, slacks, paths), detoured) in levels.items():
    rows = [(label, read_report(path)) for row_level, label, path in args.row if row_level == level]
    if not rows:
        fail(f"no row for {level}")
    worst = sorted(slacks["max"], key=slacks["max"].get)[:WORST]
    crossing = {endpoint for endpoint in worst if endpoint in paths and paths[endpoint] & detoured}
    unlisted = [endpoint for endpoint in worst if endpoint not in paths]
    if unlisted:
        fail(f"{level}: {len(unlisted)} of the worst endpoints have no listed path, {unlisted[0]} among them")

    # SUMMARY
    # Differences are estimated less routed slack at the worst routed setup endpoints: median,
    # [tenth and ninetieth percentile], and how many lie within CLOSE_NS.
    lines.append(f"== {level}: routed on extracted wires, setup {figures['setup_wns']:+.3f} ns, "
                 f"TNS {figures['setup_tns']:+.3f} ns, hold {figures['hold_wns']:+.3f} ns; "
                 f"{len(crossing)} of the {len(worst)} worst setup endpoints cross a detoured net")
    lines.append(f"{'row':34} {'setup':>7} {'TNS':>9} {'hold':>7} {'-routed':>8}  "
                 f"{'worst endpoints, estimated less routed':38}  {'the same without detoured paths'}")
    for label, (row_figures, row_slacks, _) in rows:
        common = [endpoint for endpoint in worst if endpoint in row_slacks["max"]]
        all_differences = [row_slacks["max"][e] - slacks["max"][e] for e in common]
        clean_differences = [row_slacks["max"][e] - slacks["max"][e] for e in common if e not in crossing]
        lines.append(f"{label:34} {row_figures['setup_wns']:+7.3f} {row_figures['setup_tns']:+9.3f} "
                     f"{row_figures['hold_wns']:+7.3f} {row_figures['setup_wns'] - figures['setup_wns']:+8.3f}  "
                     f"{spread(all_differences):38}  {spread(clean_differences)}")

    # WORST ENDPOINTS
    lines.append(f"{'endpoint':48} {'routed':>7} " + " ".join(f"{label[:16]:>16}" for label, _ in rows))
    for endpoint in worst[:LISTED]:
        marks = " *" if endpoint in crossing else ""
        values = " ".join(f"{row_slacks['max'][endpoint]:+16.3f}" if endpoint in row_slacks["max"] else f"{'':>16}"
                          for _, (_, row_slacks, _) in rows)
        lines.append(f"{endpoint + marks:48} {slacks['max'][endpoint]:+7.3f} {values}")
    clean = [endpoint for endpoint in worst if endpoint not in crossing][:LISTED]
    lines.append("worst endpoints whose routed path crosses no detoured net:")
    for endpoint in clean:
        values = " ".join(f"{row_slacks['max'][endpoint]:+16.3f}" if endpoint in row_slacks["max"] else f"{'':>16}"
                          for _, (_, row_slacks, _) in rows)
        lines.append(f"{endpoint:48} {slacks['max'][endpoint]:+7.3f} {values}")
    lines.append("")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
