#!/usr/bin/env python3
"""Check a density window report against the kit's window limits."""
import argparse
import json
import os
import re
import sys

# Window rules of the kit: Activ AFil.g2 and AFil.g3, Metal1 to Metal5 MFil.h and MFil.k.
RULES = {"Activ": ("AFil_g2", "AFil_g3")}
for number in range(1, 6):
    RULES["Metal%d" % number] = ("MFil_h", "MFil_k")


def fail(message):
    print("density_limits: FAIL: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("windows", help="report of scripts/density_windows.py")
parser.add_argument("--layers", nargs="+", default=sorted(RULES), help="layers that must be in the report")
parser.add_argument("--basis", choices=["prBoundary", "layout extent"],
                    help="chip area that the report must have taken")
args = parser.parse_args()

rules = json.load(open(os.path.join(os.environ["PDK_ROOT"],
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")))["drc_rules"]

try:
    lines = open(args.windows).read().splitlines()
except OSError as error:
    fail(str(error))
if len(lines) < 2:
    fail("%s holds no report" % args.windows)
header = re.search(r"chip area (prBoundary|layout extent): ", lines[0])
if not header:
    fail("no chip area in the first line of %s" % args.windows)
if args.basis and header.group(1) != args.basis:
    fail("the report took the %s as the chip area, not the %s" % (header.group(1), args.basis))

# LAYER LINES
found = {}
for line in lines[2:]:
    fields = line.split()
    match = re.fullmatch(r"(\S+) +([\d.]+)% +([\d.]+)% +(\(\S+ \S+\)) +([\d.]+)% +(\(\S+ \S+\))", line.strip())
    if match:
        found[match.group(1)] = (float(match.group(3)), match.group(4), float(match.group(5)), match.group(6))
    elif fields and fields[0] in args.layers:
        fail("no window figures on the line of %s: %s" % (fields[0], line.strip()))

misses = []
for layer in args.layers:
    if layer not in RULES:
        fail("no window rule known for %s" % layer)
    if layer not in found:
        fail("%s is not in %s" % (layer, args.windows))
    lowest, low_at, highest, high_at = found[layer]
    minimum, maximum = (100 * rules[name] for name in RULES[layer])
    verdict = "pass"
    if lowest < minimum:
        misses.append("%s window at %s has %.2f%%, under %.0f%%" % (layer, low_at, lowest, minimum))
        verdict = "FAIL"
    if highest > maximum:
        misses.append("%s window at %s has %.2f%%, over %.0f%%" % (layer, high_at, highest, maximum))
        verdict = "FAIL"
    print("%-8s windows %6.2f to %6.2f%%, limits %.0f to %.0f%%  %s" % (layer, lowest, highest, minimum, maximum, verdict))

if misses:
    fail("; ".join(misses))
print("density_limits: every window of %s within the kit's limits over the %s" % (", ".join(args.layers), header.group(1)))
