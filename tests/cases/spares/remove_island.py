#!/usr/bin/env python3
import argparse
import re
import sys

# ARGUMENTS
parser = argparse.ArgumentParser(description="Copies a DEF without the cells of one spare island.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--island", required=True, help="two digits, as in spare_i05_buf_0")
parser.add_argument("--cells", type=int, default=16, help="cells that the island must have had")
args = parser.parse_args()

# COMPONENTS
# Only statements in COMPONENTS go, and the section's count follows, so that the DEF stays
# readable and the check meets nothing but the missing island.
pattern = re.compile(rf"^\s*- spare_i{args.island}_\w+ ")
lines = open(args.source).read().splitlines(keepends=True)
kept = []
removed = 0
inside = False
header = None
for line in lines:
    if line.startswith("COMPONENTS "):
        inside = True
        header = len(kept)
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and pattern.match(line):
        removed += 1
        continue
    kept.append(line)
if header is None or removed != args.cells:
    sys.exit(f"remove_island: {removed} cells of island i{args.island} found in COMPONENTS, not {args.cells}")
count = int(kept[header].split()[1])
kept[header] = f"COMPONENTS {count - removed} ;\n"
open(args.target, "w").writelines(kept)
print(f"remove_island: {removed} cells of island i{args.island} left out of {args.target}")
