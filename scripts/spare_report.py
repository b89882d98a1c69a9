#!/usr/bin/env python3
"""Spare cell report: spares by kind and region, and the largest distance from any standard cell to the nearest
spare of each kind, from the positions that scripts/spare_report.tcl writes. Fails on a missing or unparsed file."""
import argparse
import sys

import numpy


def fail(message):
    print(f"Spare report: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--positions", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--limit", type=float, default=200.0, help="the plan's distance, um, marked in the table")
args = parser.parse_args()

spares = {}
clusters = {}
used = {}
cells = []
try:
    lines = open(args.positions).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.positions}: {error}")
for number, line in enumerate(lines, 1):
    if line.startswith("#"):
        continue
    fields = line.split()
    try:
        if fields[0] == "spare" and len(fields) == 6:
            kind, cluster, x, y = fields[2], fields[3], float(fields[4]), float(fields[5])
            spares.setdefault(kind, []).append((x, y))
            clusters.setdefault(cluster, []).append((kind, x, y))
        elif fields[0] == "used" and len(fields) == 6:
            kind, cluster, x, y = fields[2], fields[3], float(fields[4]), float(fields[5])
            used.setdefault(kind, []).append((fields[1], cluster))
            clusters.setdefault(cluster, []).append((kind, x, y))
        elif fields[0] == "cell" and len(fields) == 3:
            cells.append((float(fields[1]), float(fields[2])))
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"unparsed line {number} of {args.positions}: {line}")
if not spares or not cells:
    fail(f"{args.positions} has {sum(map(len, spares.values()))} spares and {len(cells)} cells")

# Regions: thirds of the spares' and cells' extent in x and y
points = numpy.array(cells)
x0, y0 = points.min(axis=0)
x1, y1 = points.max(axis=0)


def region(x, y):
    column = min(2, int(3 * (x - x0) / (x1 - x0)))
    row = min(2, int(3 * (y - y0) / (y1 - y0)))
    return ["south", "centre", "north"][row] + "-" + ["west", "middle", "east"][column]


regions = ["north-west", "north-middle", "north-east", "centre-west", "centre-middle", "centre-east",
           "south-west", "south-middle", "south-east"]
kinds = sorted(spares)
lines = [args.title, "", "Spares by kind and region (regions are thirds of the cell area in x and y)", ""]
header = f"{'kind':<12}" + "".join(f"{name:>14}" for name in regions) + f"{'total':>8}"
lines += [header, "-" * len(header)]
totals = {name: 0 for name in regions}
for kind in kinds:
    counts = {name: 0 for name in regions}
    for x, y in spares[kind]:
        counts[region(x, y)] += 1
    for name in regions:
        totals[name] += counts[name]
    lines.append(f"{kind:<12}" + "".join(f"{counts[name]:>14}" for name in regions) + f"{len(spares[kind]):>8}")
lines.append(f"{'all':<12}" + "".join(f"{totals[name]:>14}" for name in regions) + f"{sum(totals.values()):>8}")

# Spares that a patch uses, by kind and cluster
if used:
    lines += ["", f"Used spares: {sum(map(len, used.values()))}, left out of the counts above and of the distances", ""]
    for kind in sorted(used):
        by_cluster = {}
        for name, cluster in used[kind]:
            by_cluster[cluster] = by_cluster.get(cluster, 0) + 1
        places = ", ".join(f"cluster {cluster} {count}" for cluster, count in sorted(by_cluster.items(), key=lambda item: int(item[0])))
        lines.append(f"{kind:<12}{len(used[kind]):>4}  {places}")
lines += ["", f"Clusters: {len(clusters)}", ""]
for cluster in sorted(clusters, key=int):
    members = clusters[cluster]
    cx = sum(m[1] for m in members) / len(members)
    cy = sum(m[2] for m in members) / len(members)
    lines.append(f"cluster {cluster:>2} at {cx:8.1f} {cy:8.1f} ({region(cx, cy)}), {len(members)} cells")

# Largest distance from a standard cell to the nearest spare of each kind
lines += ["", f"Largest distance from any of {len(cells)} standard cells to the nearest spare of each kind "
          f"(centre to centre; the plan's {args.limit:.0f} um marked)", ""]
lines.append(f"{'kind':<12}{'spares':>8}{'distance (um)':>15}{'at cell x':>11}{'y':>9}  plan")
worst_all = 0.0
for kind in kinds:
    targets = numpy.array(spares[kind])
    worst = (-1.0, 0.0, 0.0)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = numpy.sqrt(((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), *chunk[index])
    worst_all = max(worst_all, worst[0])
    mark = "within" if worst[0] <= args.limit else "over"
    lines.append(f"{kind:<12}{len(targets):>8}{worst[0]:>15.1f}{worst[1]:>11.1f}{worst[2]:>9.1f}  {mark}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"Spare report: largest distance to a spare of any kind {worst_all:.1f} um; wrote {args.out}")
print("Spare report: PASS")
