# Condor-CE parasitics without physical-only cells

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--masters", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

masters = set(args.masters)
internal_node = re.compile(r"^(\*?[^:\s]+):(\d+)$")

# Find the cells' pins and the highest internal node of each net
with open(args.spef) as source:
    lines = source.read().splitlines()
removed_pins = {}
highest_node = {}
net = None
for line in lines:
    if line.startswith("*D_NET "):
        net = line.split()[1]
        highest_node[net] = 0
    elif line.startswith("*I ") and net is not None:
        fields = line.split()
        if "*D" in fields and fields[fields.index("*D") + 1] in masters:
            removed_pins[fields[1]] = net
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

# Write the nets without the cells' pins and names
in_name_map = False
with open(args.out + ".tmp", "w") as output:
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_name_map = True
        elif line.startswith("*") and not re.match(r"\*\d+\s", line):
            in_name_map = False
        elif in_name_map and line.split()[:1] and line.split()[0] in removed_instances:
            continue
        if line.startswith("*I ") and line.split()[1] in removed_pins:
            continue
        if line[:1].isdigit():
            fields = line.split()
            line = " ".join(renamed.get(field, field) for field in fields)
        output.write(line + "\n")
os.replace(args.out + ".tmp", args.out)
print(f"spef_strip: {len(removed_pins)} pins of {len(removed_instances)} cells made internal nodes in {args.out}")
