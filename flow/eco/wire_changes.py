#!/usr/bin/env python3
"""Count the nets whose routing differs between two DEF files of one block, and list them."""

import argparse
import re
import sys


def routed_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit("wire_changes: %s has no NETS section" % path)
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement[1:].split()[0]
        routing = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[routing:].split()) if routing >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = routed_nets(args.start)
    end = routed_nets(args.end)
    added = sorted(set(end) - set(start))
    removed = sorted(set(start) - set(end))
    changed = sorted(name for name in set(start) & set(end) if start[name] != end[name])
    with open(args.report, "w") as out:
        out.write("nets compared: %d\n" % len(set(start) & set(end)))
        out.write("nets rerouted: %d\n" % len(changed))
        out.write("nets added: %d\n" % len(added))
        out.write("nets removed: %d\n" % len(removed))
        for kind, names in (("rerouted", changed), ("added", added), ("removed", removed)):
            for name in names:
                out.write("%s %s\n" % (kind, name))
    print(open(args.report).read().split("\n", 4)[:4])


if __name__ == "__main__":
    main()
