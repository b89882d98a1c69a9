#!/usr/bin/env python3
"""Global-router usage per tile, by layer, from the segments that scripts/route_usage.tcl writes, and the spare grid
points that lie in a tile at or above the usage threshold on any of the layouts given.

Usage is a layer's routed length in a tile over its tracks there less the flow's global-route adjustment. Pitches are
the routing pitches of the kit's Metal2 to Metal5. Fails on a missing or unparsed segment file."""
import argparse
import collections
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def fail(message):
    print(f"Route usage: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("segments", nargs="+")
parser.add_argument("--tile", type=float, default=50.0)
parser.add_argument("--adjust", default="Metal2=0.65,Metal3=0.5,Metal4=0.15,Metal5=0.15",
                    help="the flow's routing_adjustments")
parser.add_argument("--threshold", type=float, default=0.70, help="usage that marks a tile as high, Metal2 or Metal3")
parser.add_argument("--points", default="", help="grid points to test, x,y;x,y;...")
args = parser.parse_args()
adjust = {}
for item in args.adjust.split(","):
    layer, value = item.split("=")
    adjust[layer] = float(value)

usages = []
for path in args.segments:
    demand = collections.defaultdict(float)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        # A net's name and the brackets around its segments
        if len(fields) == 1:
            continue
        try:
            x1, y1, layer1, x2, y2, layer2 = fields
            x1, y1, x2, y2 = (float(value) / 1000 for value in (x1, y1, x2, y2))
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
        if layer1 != layer2 or layer1 not in PITCH or (x1 == x2 and y1 == y2):
            continue
        vertical = x1 == x2
        low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        fixed = x1 if vertical else y1
        start = low
        while start < high:
            index = int(start // args.tile)
            end = min(high, (index + 1) * args.tile)
            key = (int(fixed // args.tile), index) if vertical else (index, int(fixed // args.tile))
            demand[(key, layer1)] += (end - start) / args.tile
            start = end
    usage = collections.defaultdict(dict)
    for (key, layer), value in demand.items():
        usage[key][layer] = value / (args.tile / PITCH[layer] * (1 - adjust.get(layer, 0.0)))
    usages.append(usage)
    print(f"Route usage of {path}, {len(usage)} tiles of {args.tile:.0f} um")
    for layer in PITCH:
        values = sorted(usage[key].get(layer, 0.0) for key in usage)
        pick = lambda share: values[min(len(values) - 1, int(len(values) * share))]
        print(f"  {layer}: p50 {pick(0.5):.2f} p95 {pick(0.95):.2f} p99 {pick(0.99):.2f} max {values[-1]:.2f}")
    hot = sorted(usage, key=lambda key: -max(usage[key].get(layer, 0.0) for layer in ("Metal2", "Metal3")))[:10]
    for key in hot:
        figures = ", ".join(f"{layer} {usage[key].get(layer, 0.0):.2f}" for layer in PITCH)
        print(f"  tile x {key[0] * args.tile:.0f} y {key[1] * args.tile:.0f}: {figures}")

for point in filter(None, args.points.split(";")):
    x, y = (float(value) for value in point.split(","))
    key = (int(x // args.tile), int(y // args.tile))
    worst = max(usage.get(key, {}).get(layer, 0.0) for usage in usages for layer in ("Metal2", "Metal3"))
    verdict = "high, move" if worst >= args.threshold else "below the threshold"
    print(f"Route usage: point {x:.1f} {y:.1f}, tile x {key[0] * args.tile:.0f} y {key[1] * args.tile:.0f}: "
          f"Metal2/Metal3 usage {worst:.2f}, {verdict}")
