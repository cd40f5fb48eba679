#!/usr/bin/env python3
import argparse
import re
import sys

# ARGUMENTS
parser = argparse.ArgumentParser(description="Copies a DEF and its spare map with every island that takes its "
                                 "spare flops from one clock moved onto another clock's tree net.")
parser.add_argument("source_def")
parser.add_argument("target_def")
parser.add_argument("source_map")
parser.add_argument("target_map")
parser.add_argument("--clock", required=True, help="the clock whose islands move, as their tree nets name it")
args = parser.parse_args()

# TREE NETS OF THE CLOCK BUFFERS
# The spare map gives the tree net that each island's clock buffer joins. The islands whose net
# names the clock move onto the tree net of the first island whose net does not.
rows = open(args.source_map).read().splitlines()
buffers = {}
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) == 7 and fields[0].endswith("_clkbuf"):
        buffers[fields[0]] = fields[5]
moved = sorted(name for name, net in buffers.items() if net.endswith(args.clock))
others = sorted(name for name, net in buffers.items() if not net.endswith(args.clock))
if not moved or not others:
    sys.exit(f"reclock_islands: {len(moved)} clock buffers on {args.clock} nets and {len(others)} on others; "
             "both must be some")
target_net = buffers[others[0]]

# NETS
# Each moved buffer's A pin leaves its net statement and joins the target net's, so that the DEF
# and the map still agree and only the clock of those islands changes.
text = open(args.source_def).read()
for name in moved:
    pin = f"( {name} A )"
    old_net = re.escape(buffers[name])
    statement = re.compile(rf"(\n\s*- {old_net} [^;]*?){re.escape(pin)} ?")
    text, count = statement.subn(r"\1", text, count=1)
    if count != 1:
        sys.exit(f"reclock_islands: {pin} not found on {buffers[name]}")
    target = re.compile(rf"(\n\s*- {re.escape(target_net)} )")
    text, count = target.subn(rf"\1{pin} ", text, count=1)
    if count != 1:
        sys.exit(f"reclock_islands: no statement of {target_net}")
open(args.target_def, "w").write(text)
with open(args.target_map, "w") as stream:
    for row in rows:
        fields = row.split("\t")
        if fields[0] in moved:
            fields[5] = target_net
        stream.write("\t".join(fields) + "\n")
print(f"reclock_islands: {len(moved)} clock buffers moved from {args.clock} nets onto {target_net}")
