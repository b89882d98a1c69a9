#!/usr/bin/env python3
"""Leakage of the spare cells against the block's, from the per-instance power table of a sign-off run
(power/instances.tsv). Fails on a missing file, a missing column or an unparsed row."""
import argparse
import sys


def fail(message):
    print(f"spare_leakage: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--prefix", default="spare_")
parser.add_argument("tables", nargs="+", help="power/instances.tsv of one or more sign-off runs")
args = parser.parse_args()

for table in args.tables:
    try:
        rows = open(table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    header = rows[0].split("\t") if rows else []
    if "instance" not in header or "leakage_w" not in header:
        fail(f"{table} has no instance and leakage_w columns")
    name_column, leakage_column = header.index("instance"), header.index("leakage_w")
    total = spare = 0.0
    count = 0
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            leakage = float(fields[leakage_column])
        except (ValueError, IndexError):
            fail(f"unparsed row {number} of {table}: {row}")
        total += leakage
        if fields[name_column].startswith(args.prefix):
            spare += leakage
            count += 1
    if not count or total <= 0:
        fail(f"{table} has {count} spare cells and {total} W of leakage")
    print(f"spare_leakage: {table}: {count} spare cells leak {spare * 1e6:.4f} uW of the block's "
          f"{total * 1e6:.4f} uW ({100 * spare / total:.2f}%)")
