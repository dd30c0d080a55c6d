#!/usr/bin/env python3
# ======================================================================
# drc_bins.py : where the detailed router's violations lie
# ======================================================================
# Reads a violation report of OpenROAD's detailed router (-output_drc or
# one of its per-iteration reports) and prints the count by type and
# layer, the densest squares of a grid, and the nets and cells named most
# often. Any line it cannot read stops it with an error.
#
#   python3 scripts/drc_bins.py REPORT [--bin UM] [--top N]

import argparse
import collections
import re
import sys

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def read(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "srcs": []}
                continue
            if current is None:
                sys.exit(f"drc_bins: {path}:{number}: line before any violation: {text}")
            if text.strip().startswith("srcs:"):
                current["srcs"] = text.split(":", 1)[1].split()
                continue
            if text.strip().startswith("congestion information:") or text.strip().startswith("comment:"):
                continue
            match = BBOX.match(text)
            if not match:
                sys.exit(f"drc_bins: {path}:{number}: unread line: {text}")
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
            violations.append(current)
            current = None
    if current is not None:
        sys.exit(f"drc_bins: {path}: last violation has no box")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="grid square in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    violations = read(args.report)
    print(f"violations {len(violations)}")
    by_kind = collections.Counter((v["type"], v["layer"]) for v in violations)
    for (kind, layer), count in by_kind.most_common(args.top):
        print(f"  {count:7d}  {kind:20s} {layer}")

    print(f"densest {args.bin:g} um squares (lower left corner, count, main kind)")
    squares = collections.defaultdict(list)
    for v in violations:
        squares[(int(v["x"] // args.bin), int(v["y"] // args.bin))].append(v)
    for (i, j), members in sorted(squares.items(), key=lambda item: -len(item[1]))[: args.top]:
        kind = collections.Counter(f'{v["type"]} {v["layer"]}' for v in members).most_common(1)[0]
        print(f"  ({i * args.bin:7.1f}, {j * args.bin:7.1f})  {len(members):6d}  {kind[0]} ({kind[1]})")

    print("sources named most often")
    sources = collections.Counter(src for v in violations for src in v["srcs"])
    for name, count in sources.most_common(args.top):
        print(f"  {count:7d}  {name}")


if __name__ == "__main__":
    main()
