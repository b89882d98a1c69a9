#!/usr/bin/env python3
# Abstract pin cut-outs

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract with every occupied layer blocked whole")
parser.add_argument("--tech", required=True, help="technology LEF with the spacing of each layer")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"lef_pin_cutouts: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the minimum-width spacing of each routing layer
# A wire of the layer's minimum width needs the larger of its SPACING and the first row of its SPACINGTABLE.
spacings = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", read(args.tech), re.M | re.S):
    if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
        continue
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+0(?:\.0+)?\s+([0-9.\s]+?)\s*(?:WIDTH|;)", body, re.S)
    if table:
        values += [float(value) for value in table.group(1).split()]
    if not values:
        fail(f"no spacing for routing layer {name} in {args.tech}")
    spacings[name] = max(values)

# Read the macro
text = read(args.lef)
units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
if not units:
    fail(f"no DATABASE MICRONS in {args.lef}")
dbu = int(units.group(1))
macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
if len(macros) != 1:
    fail(f"{args.lef} holds {len(macros)} macros, expected one")
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
outline = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))


def shapes(body, where):
    """Rectangles of a PORT or OBS body by layer, in database units."""
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 5:
            found.setdefault(layer, []).append(tuple(round(float(value) * dbu) for value in words[1:]))
        else:
            fail(f"unhandled statement in {where}: {line.strip()}")
    return found


# Collect the pin shapes
pins = {}
for name, body in re.findall(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", text, re.M | re.S):
    ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if not ports:
        fail(f"pin {name} has no PORT")
    for port in ports:
        for layer, rects in shapes(port, f"pin {name}").items():
            pins.setdefault(layer, []).extend((name, rect) for rect in rects)
pin_count = len(re.findall(r"^  PIN\s", text, re.M))

obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*\n", text, re.M | re.S)
if not obstruction:
    fail(f"no OBS in {args.lef}")
blocked = shapes(obstruction.group(1), "OBS")


def subtract(rect, cut):
    """Parts of rect outside cut."""
    x0, y0, x1, y1 = rect
    u0, v0, u1, v1 = cut
    if u0 >= x1 or u1 <= x0 or v0 >= y1 or v1 <= y0:
        return [rect]
    parts = []
    if v0 > y0:
        parts.append((x0, y0, x1, v0))
    if v1 < y1:
        parts.append((x0, v1, x1, y1))
    low, high = max(y0, v0), min(y1, v1)
    if u0 > x0:
        parts.append((x0, low, u0, high))
    if u1 < x1:
        parts.append((u1, low, x1, high))
    return parts


# Cut each layer's obstructions back from its pins by the layer spacing
# The gap left beside a pin is one spacing wide, so no wire of another net fits into it.
cut_rects = {}
for layer, rects in blocked.items():
    margin = round(spacings.get(layer, 0) * dbu)
    if layer in pins and layer not in spacings:
        fail(f"pins on {layer}, which has no spacing in {args.tech}")
    for name, (x0, y0, x1, y1) in pins.get(layer, []):
        cut = (max(x0 - margin, outline[0]), max(y0 - margin, outline[1]),
               min(x1 + margin, outline[2]), min(y1 + margin, outline[3]))
        rects = [part for rect in rects for part in subtract(rect, cut)]
    cut_rects[layer] = rects

# Check that no obstruction is left over a pin
for layer, rects in cut_rects.items():
    for name, (x0, y0, x1, y1) in pins.get(layer, []):
        for u0, v0, u1, v1 in rects:
            if u0 < x1 and x0 < u1 and v0 < y1 and y0 < v1:
                fail(f"pin {name} still under a {layer} obstruction")


def microns(value):
    return f"{value / dbu:.{len(str(dbu)) - 1}f}".rstrip("0").rstrip(".")


lines = ["  OBS"]
for layer, rects in cut_rects.items():
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in sorted(rects, key=lambda r: (r[1], r[0])))
lines.append("  END\n")
result = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]
result = "# Written by flow/handoff.tcl, obstructions cut around the pins by flow/lef_pin_cutouts.py\n" + result
with open(args.out, "w") as target:
    target.write(result)

# Report each layer
for layer, rects in cut_rects.items():
    cuts = len(pins.get(layer, []))
    spacing = f", spacing {spacings[layer]:g} um" if cuts else ""
    print(f"lef_pin_cutouts: {layer} {len(blocked[layer])} obstructions, {cuts} pin shapes cut out{spacing}, {len(rects)} obstructions left")
print(f"lef_pin_cutouts: wrote {args.out} with {pin_count} pins")
