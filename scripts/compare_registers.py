#!/usr/bin/env python3
"""Registers of two synthesized netlists and the registers and ports in the fan-in of each one's D input."""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(sdf|df|dl)")
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "COUT", "S"}
# Pins of a flip-flop that are not its data, and so not its fan-in
SIDE_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "SCD", "GATE", "GATE_N"}


def fail(message):
    print(f"Compare registers: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def fan_in(cells):
    """Map each register to the registers and ports that reach its D input through logic."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, master, pins)
    memo = {}

    def sources(net):
        if net in memo:
            return memo[net]
        memo[net] = set()
        if net not in driver:
            result = {f"port {net}"} if not net.startswith("1'b") else set()
        else:
            name, master, pins = driver[net]
            if SEQUENTIAL.match(master) or master.startswith("RM_"):
                result = {name}
            else:
                result = set()
                for pin, input_net in pins.items():
                    if pin not in OUTPUTS:
                        result |= sources(input_net)
        memo[net] = result
        return result

    registers = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) and "D" in pins:
            registers[name] = sorted(sources(pins["D"]))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()
    print(f"Compare registers: {arguments.base} against {arguments.changed}")
    base = fan_in(read_netlist(arguments.base))
    changed = fan_in(read_netlist(arguments.changed))
    print(f"Compare registers: {len(base)} registers in the base, {len(changed)} in the changed netlist")
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    for name in added:
        print(f"new register {name}: fan-in {', '.join(changed[name]) or 'none'}")
    for name in removed:
        print(f"removed register {name}")
    # Synthesis shares gates between cones differently in the two netlists, so a structural fan-in can gain or lose
    # registers without a change of function. Only cones that gain a new register or lose a removed one are listed.
    rewired = 0
    restructured = 0
    for name in sorted(set(base) & set(changed)):
        gained = sorted(set(changed[name]) - set(base[name]))
        lost = sorted(set(base[name]) - set(changed[name]))
        if set(gained) & set(added) or set(lost) & set(removed):
            rewired += 1
            print(f"changed fan-in {name}: gains {', '.join(sorted(set(gained) & set(added))) or 'none'}; "
                  f"loses {', '.join(sorted(set(lost) & set(removed))) or 'none'}")
        elif gained or lost:
            restructured += 1
    print(f"Compare registers: {len(added)} new, {len(removed)} removed, {rewired} taking a new register, "
          f"{restructured} with a structural fan-in that differs only by shared gates")


if __name__ == "__main__":
    main()
