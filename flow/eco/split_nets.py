"""Nets whose extracted resistance network falls into more than one piece."""

import argparse
import re
import sys


def split_nets(path, wanted):
    text = open(path).read()
    start = text.find("*D_NET")
    if start < 0:
        raise ValueError(f"{path} holds no *D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:start], re.M))
    found = set()
    split = []
    for match in re.finditer(r"\*D_NET (\S+) .*?\*END", text, re.S):
        key = match.group(1)
        name = (names.get(key[1:], key) if key.startswith("*") else key).replace("\\", "")
        if wanted is not None and name not in wanted:
            continue
        found.add(name)
        block = match.group(0)
        if "*RES" not in block:
            continue
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in re.findall(r"^\d+ (\S+) (\S+) ", block[block.index("*RES"):], re.M):
            parent[root(first)] = root(second)
        if len({root(node) for node in list(parent)}) > 1:
            split.append(name)
    if wanted is not None:
        missing = sorted(wanted - found)
        if missing:
            raise ValueError(f"{len(missing)} nets not in {path}, {missing[0]} first")
    return split


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", help="file of net names, one a line; every net of the SPEF without it")
    args = parser.parse_args()
    wanted = None
    if args.nets:
        wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    for name in split_nets(args.spef, wanted):
        print(name)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"split nets: {error}", file=sys.stderr)
        sys.exit(2)
