# Condor-CE parasitics without physical-only cells
#
# Each signal pin of a physical-only cell (an antenna diode) becomes an internal node of its net, and the pin's
# capacitance from the corner's Liberty stays on that node as a grounded capacitance, so that the hand-off netlist,
# which leaves those cells out, times as the layout does.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--masters", nargs="+", required=True)
parser.add_argument("--liberty", required=True, help="the corner's cell Liberty, for the removed pins' capacitance")
parser.add_argument("--out", required=True)
args = parser.parse_args()

masters = set(args.masters)


# Read the input pins' capacitance of the masters, in pF
def pin_capacitances(path):
    text = open(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
    if not unit:
        sys.exit(f"spef_strip: {path} gives no capacitive_load_unit of 1 pF")
    found = {}
    for master in masters:
        cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text)
        if not cell:
            continue
        depth, end = 0, None
        for index in range(text.index("{", cell.end()), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[cell.end():end]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", body[pin.end():])
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():])
            if capacitance and direction and direction.group(1) == "input":
                found[(master, pin.group(1))] = float(capacitance.group(1))
    return found


capacitances = pin_capacitances(args.liberty)
internal_node = re.compile(r"^(\*?[^:\s]+):(\d+)$")

# Find the cells' pins and the highest internal node of each net
with open(args.spef) as source:
    lines = source.read().splitlines()
removed_pins = {}
pin_capacitance = {}
highest_node = {}
net = None
if not any(line.strip() == "*C_UNIT 1 PF" for line in lines[:40]):
    sys.exit(f"spef_strip: {args.spef} does not give *C_UNIT 1 PF")
for line in lines:
    if line.startswith("*D_NET "):
        net = line.split()[1]
        highest_node[net] = 0
    elif line.startswith("*I ") and net is not None:
        fields = line.split()
        if "*D" in fields and fields[fields.index("*D") + 1] in masters:
            master = fields[fields.index("*D") + 1]
            pin_name = fields[1].rsplit(":", 1)[1]
            if (master, pin_name) not in capacitances:
                sys.exit(f"spef_strip: no input capacitance of {master}/{pin_name} in {args.liberty}")
            removed_pins[fields[1]] = net
            pin_capacitance[fields[1]] = capacitances[(master, pin_name)]
    elif net is not None and line[:1].isdigit():
        for token in line.split()[1:]:
            match = internal_node.match(token)
            if match and match.group(1) == net:
                highest_node[net] = max(highest_node[net], int(match.group(2)))
if not any(line.startswith("*D_NET ") for line in lines):
    sys.exit(f"spef_strip: no nets in {args.spef}")

# Turn each pin into a new internal node of its net
renamed = {}
for pin, net in sorted(removed_pins.items()):
    highest_node[net] += 1
    renamed[pin] = f"{net}:{highest_node[net]}"
removed_instances = {pin.split(":")[0] for pin in removed_pins}

# The grounded capacitance that each net keeps from its removed pins
kept = {}
for pin, net in removed_pins.items():
    kept.setdefault(net, []).append((renamed[pin], pin_capacitance[pin]))

# Write the nets without the cells' pins and names, each removed pin's capacitance on its new node
in_name_map = False
net = None
section = None
last_index = 0
added = 0.0
written = set()
with open(args.out + ".tmp", "w") as output:
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_name_map = True
        elif line.startswith("*") and not re.match(r"\*\d+\s", line):
            in_name_map = False
        elif in_name_map and line.split()[:1] and line.split()[0] in removed_instances:
            continue
        if line.startswith("*D_NET "):
            fields = line.split()
            net, section, last_index = fields[1], None, 0
            if net in kept:
                total = float(fields[2]) + sum(value for node, value in kept[net])
                line = f"*D_NET {net} {total:.6g}"
        elif line.startswith("*CAP"):
            section = "cap"
        elif net in kept and section == "cap" and (line.startswith("*RES") or line.startswith("*END")):
            for node, value in kept[net]:
                last_index += 1
                output.write(f"{last_index} {node} {value:.6g}\n")
                added += value
            written.add(net)
            section = None
        elif section == "cap" and line[:1].isdigit():
            last_index = int(line.split()[0])
        if line.startswith("*I ") and line.split()[1] in removed_pins:
            continue
        if line[:1].isdigit():
            fields = line.split()
            line = " ".join(renamed.get(field, field) for field in fields)
        output.write(line + "\n")
unwritten = set(kept) - written
if unwritten:
    sys.exit(f"spef_strip: no capacitance section for the removed pins of {len(unwritten)} nets, first "
             f"{sorted(unwritten)[0]}")
os.replace(args.out + ".tmp", args.out)
print(f"spef_strip: {len(removed_pins)} pins of {len(removed_instances)} cells made internal nodes in {args.out}, "
      f"{added * 1000:.1f} fF of their pin capacitance kept")
