#!/usr/bin/env python3
"""Read a KLayout report database of the antenna deck, print its markers by rule, and fail on any.

Exit 0 with no marker, 1 with markers or an unreadable report."""
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"antenna-strict: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: antenna_report.py REPORT.lyrdb")
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
categories = root.find("categories")
items = root.find("items")
if root.tag != "report-database" or categories is None or items is None:
    fail(f"{sys.argv[1]} is not a report database with categories and items")


def names(parent, prefix=""):
    for category in parent.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        yield name
        sub = category.find("categories")
        if sub is not None:
            yield from names(sub, name + ".")


rules = list(names(categories))
if not any(rule.startswith("Ant.b") for rule in rules):
    fail(f"{sys.argv[1]} has no Ant.b rule, so the deck did not run whole")
# The cumulative ratio that each rule bounds, as the deck names it
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


def describe(category, values):
    """The marker's place (the gate's polygon, first point) and the ratio of its rule, where the deck gives it"""
    place = ""
    ratio = None
    wanted = RATIOS.get(category.split("_", 1)[1]) if "_" in category else None
    for value in values:
        if value.startswith("polygon: (") or value.startswith("box: ("):
            place = value.split("(", 1)[1].split(";", 1)[0].rstrip(")")
        elif wanted and value.startswith(f"[#{wanted}] float: "):
            ratio = float(value.rsplit(" ", 1)[1])
    return place, ratio


markers = {}
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    if not category:
        fail("a marker without a rule")
    values = [(value.text or "").strip() for value in item.iter("value")]
    markers.setdefault(category, []).append(describe(category, values))
total = sum(len(found) for found in markers.values())
print(f"antenna-strict: {len(rules)} rules, {total} markers")
for category in sorted(markers):
    found = markers[category]
    ratios = [ratio for place, ratio in found if ratio is not None]
    worst = f", ratio up to {max(ratios):.1f}" if ratios else ""
    print(f"antenna-strict: {category}: {len(found)} markers{worst}")
    for place, ratio in sorted(found, key=lambda marker: -(marker[1] or 0))[:20]:
        print(f"    gate at ({place})" + (f", ratio {ratio:.1f}" if ratio is not None else ""))
if markers:
    fail(f"{total} markers in {len(markers)} rules")
print("antenna-strict: PASS, no marker")
