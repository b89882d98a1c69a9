#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network does not join all their pins, with the pins of each part"""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def pin_name(names, pin):
    instance, _, terminal = pin.rpartition(":")
    if not instance:
        return names.get(pin, pin)
    return f"{names.get(instance, instance)}/{terminal}"


def split_nets(path):
    names = {}
    split = []
    checked = 0
    net = None
    section = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            # Read the name map
            if section == "map" and keyword.startswith("*") and keyword[1:].isdigit() and len(fields) == 2:
                names[keyword] = fields[1]
                continue
            if keyword == "*NAME_MAP":
                section = "map"
                continue

            # Collect each net's pins and resistors
            if keyword == "*D_NET":
                net = names.get(fields[1], fields[1])
                section = None
                pins = []
                parent = {}
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                if len(pins) > 1:
                    checked += 1
                    parts = {}
                    for pin in pins:
                        parts.setdefault(find(parent, pin), []).append(pin_name(names, pin))
                    if len(parts) > 1:
                        split.append((names.get(net, net), list(parts.values())))
                net = None
                section = None
            elif net is not None and section == "*CONN" and keyword in ("*I", "*P"):
                pins.append(fields[1])
            elif net is not None and section == "*RES" and len(fields) >= 4:
                parent[find(parent, fields[1])] = find(parent, fields[2])
    return checked, split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    arguments = parser.parse_args()
    try:
        checked, split = split_nets(arguments.spef)
    except OSError as error:
        print(f"spef_split_nets: FAIL cannot read {arguments.spef}: {error}")
        return 1
    if checked == 0:
        print(f"spef_split_nets: FAIL no net with two or more pins in {arguments.spef}")
        return 1
    for name, parts in split:
        print(f"split {name} {len(parts)}")
        for index, part in enumerate(parts):
            print(f"part {name} {index} {' '.join(part)}")
    print(f"spef_split_nets: {checked} nets checked, {len(split)} split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
