#!/usr/bin/env python3
"""Patch rectangles (RECT) of the regular wiring in a DEF file, one line each: net, layer, x0, y0, x1, y1 (DEF units)."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("DEF patches: FAIL usage: def_patches.py DEF OUTPUT")
        sys.exit(1)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"DEF patches: FAIL cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        print(f"DEF patches: FAIL no NETS section in {sys.argv[1]}")
        sys.exit(1)
    patches = []
    for statement in text[start.end():end.start()].split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        layer = None
        x = y = None
        index = 2
        routing = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "+" and routing and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = False
            if routing and token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if values[0] != "*":
                    x = int(values[0])
                if values[1] != "*":
                    y = int(values[1])
                index = close + 1
                continue
            if routing and token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                patches.append((net, layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
                continue
            index += 1
    with open(sys.argv[2], "w") as handle:
        for patch in patches:
            handle.write(" ".join(str(value) for value in patch) + "\n")
    print(f"DEF patches: {len(patches)} patch rectangles in {len(set(patch[0] for patch in patches))} nets")


if __name__ == "__main__":
    main()
