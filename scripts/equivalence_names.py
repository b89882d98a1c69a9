#!/usr/bin/env python3
# Condor-CE equivalence name check
import json
import sys
from collections import defaultdict

folder, top, gold_json, gate_json, *options = sys.argv[1:]
# With --tied, a gate name that the gold lacks passes when each of its bits is a constant or a net that a matched
# gate name carries, and so do a gate net's bits beyond the gold's width when tied to a constant, as the logic
# behind a cut register bit is after folding.
tied = options == ["--tied"]
if options and not tied:
    sys.exit(f"unknown options {' '.join(options)}")


# Read the names of one side that eqy lists
def listed(path):
    found = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == top and fields[1] != ".":
                found.add(fields[1])
    return found


# Read the bits of every net name of one side
def nets(path):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    return {name: entry["bits"] for name, entry in module["netnames"].items()}


gold = listed(folder + "/gold.ids")
gate = listed(folder + "/gate_recoded.ids")
gold_bits = nets(gold_json)
gate_bits = nets(gate_json)

# Collect the pairs and the rule that made each
pairs = []
rules = {}
rule = None
with open(folder + "/matched.ids") as handle:
    for line in handle:
        if line.startswith("# "):
            rule = line[2:].strip()
            rules[rule] = 0
            continue
        fields = line.split()
        if len(fields) == 3 and fields[0] == top:
            pairs.append((fields[1], fields[2]))
            rules[rule] += 1
matched_gold = {pair[0] for pair in pairs}
matched_gate = {pair[1] for pair in pairs}
print(f"names gold {len(gold)} gate {len(gate)} matched {len(matched_gold & gold)} {len(matched_gate & gate)}")
for rule, count in rules.items():
    print(f"rule {count} {rule}")
for name in sorted(gold - matched_gold):
    print(f"unmatched gold {name}")
compared = {bit for name in matched_gate if name in gate_bits for bit in gate_bits[name] if not isinstance(bit, str)}
for name in sorted(gate - matched_gate):
    bits = gate_bits.get(name)
    if tied and bits and all(isinstance(bit, str) for bit in bits):
        print(f"tied gate {name} to {''.join(reversed(bits))}")
    elif tied and bits and all(isinstance(bit, str) or bit in compared for bit in bits):
        print(f"tied gate {name} on matched nets")
    else:
        print(f"unmatched gate {name}")

# Require the pairs to map nets one to one
# eqy gives every net one name and takes the pairs as equal, so two gold names on one net must pair with two gate
# names on one net, and a tie with the same tie.
to_gate = defaultdict(dict)
to_gold = defaultdict(dict)
for gold_name, gate_name in pairs:
    if gold_name not in gold_bits or gate_name not in gate_bits:
        continue
    gold_net, gate_net = gold_bits[gold_name], gate_bits[gate_name]
    extra = gate_net[len(gold_net):]
    if tied and extra and all(isinstance(bit, str) for bit in extra):
        print(f"tied gate {gate_name}[{len(gate_net) - 1}:{len(gold_net)}] to {''.join(reversed(extra))}")
        gate_net = gate_net[: len(gold_net)]
    if len(gold_net) != len(gate_net):
        print(f"alias {gold_name} has {len(gold_net)} bits, {gate_name} {len(gate_net)}")
        continue
    for index, (gold_bit, gate_bit) in enumerate(zip(gold_net, gate_net)):
        if isinstance(gold_bit, str) or isinstance(gate_bit, str):
            if gold_bit != gate_bit:
                gold_text = f"tied to {gold_bit}" if isinstance(gold_bit, str) else "a net"
                gate_text = f"tied to {gate_bit}" if isinstance(gate_bit, str) else "a net"
                print(f"alias {gold_name}[{index}] is {gold_text}, {gate_name}[{index}] is {gate_text}")
            continue
        to_gate[gold_bit].setdefault(gate_bit, f"{gate_name}[{index}]")
        to_gold[gate_bit].setdefault(gold_bit, f"{gold_name}[{index}]")
for gold_bit, found in to_gate.items():
    if len(found) > 1:
        print(f"alias one gold net pairs with gate nets {', '.join(sorted(found.values()))}")
for gate_bit, found in to_gold.items():
    if len(found) > 1:
        print(f"alias one gate net pairs with gold nets {', '.join(sorted(found.values()))}")
