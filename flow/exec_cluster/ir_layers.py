#!/usr/bin/env python3
"""Split the static drop of a supply net by metal and via level.

usage: ir_layers.py NET NETLIST CURRENTS [--near X Y] [--stack] [--map TILE] [--check VOLTAGES]

NETLIST is the net's resistor network from write_pg_spice, in which each feed point is a pin node, and CURRENTS
the current file of analyze_power_grid -em_outfile on the same grid. The current file holds magnitudes only.
Every resistor's drop is its current times its resistance, and since current only flows down the drop, a shortest
path from the feed points over those drops gives each node its drop. The worst node is traced back to a feed point
along the branch that brings it the most current, and the drop on that path is summed by level.
"""

import argparse
import collections
import heapq
import re
import sys

LEVELS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]


def key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def read_network(path):
    ohms = {}
    node = re.compile(r"(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)")
    feeds = set()
    with open(path) as netlist:
        for line in netlist:
            if not line.startswith("R"):
                continue
            name, first, second, value = line.split()
            kind, *a = node.fullmatch(first).groups()
            other, *b = node.fullmatch(second).groups()
            a = (a[0], int(a[1]), int(a[2]))
            b = (b[0], int(b[1]), int(b[2]))
            if "BPin" in (kind, other):
                feeds.add(a if other == "BPin" else b)
            elif a != b:
                ohms[(a, b)] = float(value[2:])
    return ohms, feeds


def read_currents(path):
    amps = {}
    with open(path) as table:
        next(table)
        for line in table:
            f = line.rstrip().split(",")
            amps[(key(f[0], f[1], f[2]), key(f[3], f[4], f[5]))] = float(f[6])
    return amps


def level(a, b):
    if a[0] == b[0]:
        return a[0]
    low = min(int(a[0][1:]), int(b[0][1:]))
    return f"V{low}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("net")
    parser.add_argument("netlist")
    parser.add_argument("currents")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="worst node within 5 um of X Y")
    parser.add_argument("--stack", action="store_true", help="drop of each layer's nodes around the worst node")
    parser.add_argument("--map", type=float, metavar="TILE", help="worst M9 drop in tiles of TILE um")
    parser.add_argument("--check", metavar="VOLTAGES", help="compare with the solver's voltage file")
    args = parser.parse_args()

    ohms, sources = read_network(args.netlist)
    amps = read_currents(args.currents)
    edges = collections.defaultdict(list)
    for (a, b), r in ohms.items():
        current = amps.get((a, b), amps.get((b, a)))
        if current is None:
            continue
        edges[a].append((b, current * r, current))
        edges[b].append((a, current * r, current))

    drop = {}
    heap = [(0.0, n) for n in sources]
    heapq.heapify(heap)
    while heap:
        d, a = heapq.heappop(heap)
        if a in drop:
            continue
        drop[a] = d
        for b, step, current in edges[a]:
            if b not in drop:
                heapq.heappush(heap, (d + step, b))

    if args.check:
        supply = 0.7 if args.net == "VDD" else 0.0
        differences = []
        with open(args.check) as table:
            next(table)
            for line in table:
                f = line.rstrip().split(",")
                n = key("M1", f[3], f[4])
                if n in drop:
                    solved = abs(float(f[5]) - supply)
                    differences.append((solved - drop[n], f[0], f[3], f[4]))
        differences.sort()
        print(f"{len(differences)} terminals compared, solver minus walk from {differences[0][0] * 1000:.2f} "
              f"to {differences[-1][0] * 1000:.2f} mV")
        for difference, name, x, y in differences[-3:]:
            print(f"  {difference * 1000:7.2f} mV {name} ({x}, {y})")

    candidates = drop
    if args.near:
        x, y = (v * 1000 for v in args.near)
        candidates = [n for n in drop if abs(n[1] - x) < 5000 and abs(n[2] - y) < 5000]
    worst = max(candidates, key=drop.get)
    print(f"{args.net}: {len(edges)} nodes, {len(sources)} feed nodes, worst {drop[worst] * 1000:.2f} mV at "
          f"{worst[0]} ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f})")

    if args.stack:
        for layer in ("M9", "M8", "M7", "M6", "M5", "M4"):
            around = sorted((abs(n[1] - worst[1]) + abs(n[2] - worst[2]), drop[n], n) for n in drop
                            if n[0] == layer and abs(n[1] - worst[1]) < 4000 and abs(n[2] - worst[2]) < 4000)
            print(f"  {layer}", " ".join(f"({n[1] / 1000:.3f}, {n[2] / 1000:.3f}) {d * 1000:.2f}"
                                          for _, d, n in around[:4]))

    if args.map:
        tile = args.map * 1000
        cells = collections.defaultdict(list)
        for n, d in drop.items():
            if n[0] == "M9":
                cells[(int(n[1] // tile), int(n[2] // tile))].append(d)
        rows = sorted({r for _, r in cells}, reverse=True)
        columns = sorted({c for c, _ in cells})
        for r in rows:
            print(" ".join(f"{max(cells[(c, r)]) * 1000:4.1f}" if (c, r) in cells else "   -" for c in columns))

    # the branch that brings each node the most current, back to a feed point
    share = collections.defaultdict(float)
    node = worst
    while drop[node] > 0:
        feeding = [(current, b) for b, step, current in edges[node] if drop.get(b, drop[node]) < drop[node]]
        if not feeding:
            break
        upstream = max(feeding)[1]
        share[level(node, upstream)] += drop[node] - drop[upstream]
        node = upstream
    print(f"  path ends at {node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f})")
    for name in LEVELS:
        if name in share:
            print(f"  {name:3s} {share[name] * 1000:7.2f} mV")


if __name__ == "__main__":
    main()
