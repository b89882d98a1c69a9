#!/usr/bin/env python3
# Condor-CE pin table

import argparse
import os
import re
import sys
from statistics import median

parser = argparse.ArgumentParser()
parser.add_argument("--lef", default="build/condor_ce/views/condor_ce.lef")
parser.add_argument("--run", required=True, help='run that built the LEF, such as "make signoff, 43671ea"')
parser.add_argument("--out", default="doc/pin_table.rst")
args = parser.parse_args()

# A bus is split into two rows where its pins leave a gap wider than this along the edge.
SPLIT_GAP_UM = 50.0

# Clock of each signal pin, first match wins
CLOCK_RULES = [
    (r"core_clk|cfg_clk", "clock"),
    (r"core_rst_n|cfg_rst_n", "asynchronous"),
    (r"(in|out)_[a-z_]+(\[\d+\])?", "``core_clk`` rising"),
    (r"reg_[a-z_]+(\[\d+\])?", "``cfg_clk`` rising"),
    (r"test_mode|scan_en", "static"),
    (r"scan_(in|out)\[[0-6]\]", "``core_clk`` rising, shift"),
    (r"scan_(in|out)\[7\]", "``cfg_clk`` rising, shift"),
]


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


# Read the LEF as tokens
try:
    with open(args.lef) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read the LEF {args.lef}: {error.strerror}")
tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
print(f"pin_table: read {len(tokens)} tokens from {args.lef}")

position = 0


def take():
    global position
    if position >= len(tokens):
        fail(f"{args.lef} ends inside a statement")
    position += 1
    return tokens[position - 1]


def statement():
    words = []
    while (word := take()) != ";":
        words.append(word)
    return words


# Find the macro, its size and its pins
macro = None
size = None
pins = {}
while position < len(tokens):
    word = take()
    if word == "MACRO":
        if macro is not None:
            fail(f"{args.lef} holds more than one MACRO")
        macro = take()
    elif word == "SIZE" and macro is not None:
        words = statement()
        if len(words) != 3 or words[1] != "BY":
            fail(f"unparsed SIZE {' '.join(words)}")
        size = (float(words[0]), float(words[2]))
    elif word == "PIN" and macro is not None:
        name = take()
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        while True:
            word = take()
            if word == "END":
                if position < len(tokens) and tokens[position] == name:
                    position += 1
                    break
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = statement()[0]
            elif word == "PORT":
                layer = None
            elif word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                words = statement()
                if words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    fail(f"pin {name}: unparsed RECT {' '.join(words)}")
                x1, y1, x2, y2 = map(float, words)
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("POLYGON", "VIA"):
                fail(f"pin {name}: {word} shapes are not handled")
            else:
                statement()
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        pins[name] = pin
if macro is None:
    fail(f"{args.lef} holds no MACRO")
if size is None:
    fail(f"macro {macro} has no SIZE")
if not pins:
    fail(f"macro {macro} in {args.lef} has no PIN")
width, height = size
print(f"pin_table: macro {macro}, {width} x {height} um, {len(pins)} pins")

# Place every signal pin on an edge
edges = {"west": [], "east": [], "north": [], "south": []}
supplies = {}
pin_sizes = set()
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        supplies[name] = pin
        continue
    if len(pin["shapes"]) != 1:
        fail(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    if x1 == 0:
        edge, low, high = "west", y1, y2
    elif x2 == width:
        edge, low, high = "east", y1, y2
    elif y1 == 0:
        edge, low, high = "south", x1, x2
    elif y2 == height:
        edge, low, high = "north", x1, x2
    else:
        fail(f"pin {name} at ({x1}, {y1}) touches no edge")
    depth = x2 - x1 if edge in ("west", "east") else y2 - y1
    pin_sizes.add((round(high - low, 3), round(depth, 3)))
    clock = next((label for pattern, label in CLOCK_RULES if re.fullmatch(pattern, name)), None)
    if clock is None:
        fail(f"pin {name} matches no clock rule")
    direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"])
    if direction is None:
        fail(f"pin {name} has direction {pin['direction']}")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    edges[edge].append({"base": base, "bit": bit, "dir": direction, "clock": clock,
                        "layer": layer, "low": low, "high": high})

# Group neighbouring bits of a bus into one row
rows = []
for edge, members in edges.items():
    members.sort(key=lambda member: member["low"])
    for member in members:
        last = rows[-1] if rows else None
        joins = (last is not None and last["edge"] == edge and member["bit"] is not None
                 and last["base"] == member["base"] and last["dir"] == member["dir"]
                 and last["clock"] == member["clock"] and last["layer"] == member["layer"]
                 and member["low"] - last["high"] <= SPLIT_GAP_UM
                 and abs(member["bit"] - last["bits"][-1]) == 1
                 and (len(last["bits"]) == 1 or member["bit"] - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]))
        if joins:
            last["bits"].append(member["bit"])
            last["high"] = member["high"]
        else:
            rows.append(dict(member, edge=edge, bits=[member["bit"]] if member["bit"] is not None else []))
signal_count = sum(len(members) for members in edges.values())
print(f"pin_table: {signal_count} signal pins in {len(rows)} rows")


def label(row):
    if not row["bits"]:
        return row["base"]
    if len(row["bits"]) == 1:
        return f"{row['base']}[{row['bits'][0]}]"
    return f"{row['base']}[{max(row['bits'])}:{min(row['bits'])}]"


# Measure the supply straps
supply_rows = []
for name, pin in sorted(supplies.items()):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    tall = [shape for shape in pin["shapes"] if shape[4] - shape[2] > height / 2]
    if not tall:
        fail(f"supply pin {name} has no strap across the block")
    centres = sorted((shape[1] + shape[3]) / 2 for shape in tall)
    widths = sorted({round(shape[3] - shape[1], 3) for shape in tall})
    pitch = median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else None
    supply_rows.append({"name": name, "use": pin["use"].lower(), "layers": ", ".join(layers),
                        "straps": len(tall), "width": " and ".join(f"{value:.2f}" for value in widths),
                        "pitch": f"{pitch:.2f}" if pitch else "n/a", "first": centres[0], "last": centres[-1],
                        "bottom": min(shape[2] for shape in tall), "top": max(shape[4] for shape in tall),
                        "other": len(pin["shapes"]) - len(tall)})
if not supply_rows:
    fail(f"macro {macro} has no POWER or GROUND pin")


# Write the tables
def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


signal_body = [[f"``{label(row)}``", row["dir"], row["clock"], row["layer"], row["edge"],
                f"{row['low']:.2f}", f"{row['high']:.2f}"] for row in rows]
supply_body = [[f"``{row['name']}``", row["use"], row["layers"], str(row["straps"]), row["width"], row["pitch"],
                f"{row['first']:.2f} to {row['last']:.2f}", f"{row['bottom']:.2f} to {row['top']:.2f}",
                str(row["other"])] for row in supply_rows]
if len(pin_sizes) == 1:
    across, depth = pin_sizes.pop()
    shape_note = f"Every signal pin is {across:.2f} um wide along its edge and reaches {depth:.2f} um into the block."
else:
    shape_note = "Signal pins differ in size: " + ", ".join(f"{a:.2f} x {d:.2f} um" for a, d in sorted(pin_sizes)) + "."

lines = [f".. Generated by scripts/pin_table.py from the views LEF {args.lef}, run {args.run}. Do not edit.", ""]
lines += table(f"Signal pins of {macro} ({args.run})",
               ["Pin", "Dir", "Clock", "Layer", "Edge", "From (um)", "To (um)"], signal_body)
lines += [shape_note, ""]
lines += table(f"Supply pins of {macro} ({args.run})",
               ["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres, x (um)",
                "Strap ends, y (um)", "Other shapes"], supply_body)
temporary = args.out + ".new"
with open(temporary, "w") as out:
    out.write("\n".join(lines))
os.replace(temporary, args.out)
print(f"pin_table: wrote {args.out}, {len(rows)} signal rows and {len(supply_rows)} supply rows")
