#!/usr/bin/env python3
"""Turns an abstract LEF of a rectilinear, non-rectangular block into one that carries its outline.

write_abstract_lef obstructs the whole bounding box on every layer, which for the L-shaped top
would block the notch. This keeps the header, SIZE and pins of the abstract as written, and
replaces its obstructions with the outline: an OVERLAP layer of the outline's rectangles, and the
same rectangles on every layer that the abstract obstructed and on every layer named with
--layers. Whether pins keep clear of the notch is checked on the result by check_lef.tcl.

usage: outline_lef.py RAW_LEF OUT_LEF --outline "x0 y0 x1 y1 ..." --layers "Metal1 ..."
"""
import argparse
import os
import sys
from decimal import Decimal


def fail(message):
    print(f"outline_lef: {message}", file=sys.stderr)
    sys.exit(1)


def rectangles(points):
    """The rectilinear polygon as horizontal slabs, merged where neighbours share their span."""
    edges = list(zip(points, points[1:] + points[:1]))
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            fail(f"outline edge ({x0}, {y0}) to ({x1}, {y1}) is not axis-parallel")
    ys = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        # Vertical edges that cross the slab, left to right; the polygon lies between pairs.
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        if len(crossings) != 2:
            fail(f"outline is not one span wide between y {bottom} and {top}")
        slabs.append([crossings[0], bottom, crossings[1], top])
    merged = []
    for slab in slabs:
        if merged and merged[-1][0] == slab[0] and merged[-1][2] == slab[2] and merged[-1][3] == slab[1]:
            merged[-1][3] = slab[3]
        else:
            merged.append(slab)
    return merged


def number(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--outline", required=True, help="vertices in um, x y pairs")
    parser.add_argument("--layers", required=True, help="layers to obstruct over the outline")
    args = parser.parse_args()

    values = [Decimal(word) for word in args.outline.split()]
    if len(values) < 8 or len(values) % 2:
        fail("the outline needs at least four x y pairs")
    points = list(zip(values[0::2], values[1::2]))
    boxes = rectangles(points)
    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0:
        fail("the outline must start at the origin, as the abstract's SIZE does")

    with open(args.raw) as channel:
        lines = channel.read().split("\n")

    macros = [line for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{args.raw} holds {len(macros)} macros, not one")
    sizes = [line.split() for line in lines if line.strip().startswith("SIZE ")]
    if len(sizes) != 1:
        fail(f"{args.raw} has no single SIZE")
    size = sizes[0]
    if Decimal(size[1]) != width or Decimal(size[3].rstrip(";")) != height:
        fail(f"{args.raw} is {size[1]} by {size[3]}, the outline's bounding box {width} by {height}")

    starts = [index for index, line in enumerate(lines) if line == "  OBS"]
    if len(starts) != 1:
        fail(f"{args.raw} has {len(starts)} OBS sections, not one")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index] == "  END"), None)
    if end is None:
        fail(f"the OBS section of {args.raw} does not end")

    layers = []
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
        elif words[:1] != ["RECT"]:
            fail(f"unexpected line in the obstructions of {args.raw}: {line.strip()}")
    for layer in args.layers.split():
        if layer not in layers:
            layers.append(layer)
    if "OVERLAP" in layers:
        layers.remove("OVERLAP")

    obstructions = ["  OBS"]
    for layer in ["OVERLAP"] + layers:
        obstructions.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in boxes:
            obstructions.append(f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
    obstructions.append("  END")

    text = "\n".join(lines[:start] + obstructions + lines[end + 1:])
    with open(args.out + ".partial", "w") as channel:
        channel.write(text)
    os.replace(args.out + ".partial", args.out)
    print(f"outline_lef: {args.out}, {len(boxes)} rectangles on OVERLAP and {len(layers)} layers: {' '.join(layers)}")


if __name__ == "__main__":
    main()
