#!/usr/bin/env python3
# Condor-CE latency table check

import argparse
import json
import math
import os
import re
import sys
import tomllib

TITLE = "Latency by grade"
HEADER = ["Grade", "Configuration", "``core_clk`` period", "Latency (cycles)"]
FIGURES = ["bench_latency_cycles", "bench_min_latency_cycles", "bench_max_latency_cycles"]
CONFIGURATION = re.compile(r"^``(?P<name>\w+)``$")
PERIOD = re.compile(r"^(?P<value>\d+(?:\.\d+)?) ns$")
LATENCY = re.compile(r"^\d+$")

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--spec", default=os.path.join(root, "doc/specification.rst"))
parser.add_argument("--config", required=True, metavar="NAME", help="configuration, such as condor_ce or condor_ce_7p2")
parser.add_argument("--report", metavar="PATH", help="sign-off report.json, by default build/signoff/NAME/report.json")
args = parser.parse_args()
report_path = args.report or os.path.join(root, "build/signoff", args.config, "report.json")


def fail(message):
    print(f"latency_table: FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


# Find the table and its options
def read_table(path):
    lines = read_text(path, "specification").splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TITLE}"]
    if not starts:
        fail(f"no list-table '{TITLE}' in {path}")
    if len(starts) > 1:
        fail(f"{len(starts)} list-tables '{TITLE}' in {path}")
    block = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if line.strip() and not line[0].isspace():
            break
        block.append((number + 1, line))
    options = {}
    body = []
    for number, line in block:
        text = line.strip()
        if not text:
            continue
        option = re.match(r"^:([\w-]+):\s*(.*)$", text)
        if option and not body:
            options[option[1]] = option[2]
        else:
            body.append((number, text))
    if options.get("header-rows") != "1":
        fail(f"table '{TITLE}' in {path} lacks ':header-rows: 1'")

    # Split the body into rows of cells
    rows = []
    for number, text in body:
        if text.startswith("* - "):
            rows.append((number, [text[4:].strip()]))
        elif text.startswith("- ") and rows:
            rows[-1][1].append(text[2:].strip())
        else:
            fail(f"unparsed line {number} of {path} in table '{TITLE}': {text!r}")
    if not rows:
        fail(f"table '{TITLE}' in {path} has no rows")
    number, header = rows[0]
    if header != HEADER:
        fail(f"header of table '{TITLE}' at line {number} of {path} is {header}, expected {HEADER}")

    # Check every grade row
    entries = {}
    for number, cells in rows[1:]:
        if len(cells) != len(HEADER):
            fail(f"row at line {number} of {path} has {len(cells)} cells, expected {len(HEADER)}: {cells}")
        grade, configuration, period, latency = cells
        name = CONFIGURATION.match(configuration)
        period_match = PERIOD.match(period)
        if not name:
            fail(f"row at line {number} of {path}: configuration {configuration!r} is not a ``name``")
        if not period_match:
            fail(f"row at line {number} of {path}: period {period!r} is not a figure in ns")
        if not LATENCY.match(latency):
            fail(f"row at line {number} of {path}: latency {latency!r} is not an integer number of cycles")
        if name["name"] in entries:
            fail(f"row at line {number} of {path} repeats configuration {name['name']}")
        entries[name["name"]] = dict(line=number, grade=grade, period=float(period_match["value"]),
                                     latency=int(latency))
    print(f"latency_table: {path}, table '{TITLE}' with {len(entries)} grades: {', '.join(entries)}")
    return entries


# Read one whole-cycle figure of the report
def read_figure(figures, key):
    if key not in figures:
        fail(f"report {report_path} lacks figure {key}")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
            or value != int(value):
        fail(f"figure {key} of {report_path} is {value!r}, not a whole number of cycles")
    return int(value)


entries = read_table(args.spec)
if args.config not in entries:
    fail(f"table '{TITLE}' in {args.spec} has no row for {args.config}")
entry = entries[args.config]
print(f"latency_table: table entry {args.config} (line {entry['line']}): {entry['grade']}, "
      f"{entry['period']} ns, {entry['latency']} cycles")

# Compare the period with the configuration's design file
config_path = os.path.join(root, "signoff", f"{args.config}.toml")
try:
    with open(config_path, "rb") as source:
        design_name = tomllib.load(source).get("design")
except OSError as error:
    fail(f"cannot read configuration {config_path}: {error.strerror}")
except tomllib.TOMLDecodeError as error:
    fail(f"cannot parse configuration {config_path}: {error}")
if not isinstance(design_name, str):
    fail(f"configuration {config_path} names no design file")
design_path = os.path.join(root, design_name)
try:
    design = json.loads(read_text(design_path, "design file"))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
except json.JSONDecodeError as error:
    fail(f"cannot parse design file {design_path}: {error}")
except (KeyError, TypeError, StopIteration):
    fail(f"design file {design_path} gives no core_clk period_ns")
print(f"latency_table: {design_name}: core_clk period {period} ns")
if not isinstance(period, (int, float)) or abs(entry["period"] - period) > 1e-9:
    fail(f"table entry {args.config} gives a core_clk period of {entry['period']} ns, "
         f"{design_name} gives {period} ns")

# Compare the latency with the measured one
try:
    report = json.loads(read_text(report_path, "report"))
except json.JSONDecodeError as error:
    fail(f"cannot parse report {report_path}: {error}")
figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict):
    fail(f"report {report_path} has no figures section")
measured = {key: read_figure(figures, key) for key in FIGURES}
print(f"latency_table: {report_path} ({report.get('name', 'unnamed')}): "
      + ", ".join(f"{key} {value}" for key, value in measured.items()))
if len(set(measured.values())) != 1:
    fail(f"latency of {args.config} is not fixed in {report_path}: "
         f"minimum {measured['bench_min_latency_cycles']}, maximum {measured['bench_max_latency_cycles']} cycles")
latency = measured["bench_latency_cycles"]
if latency != entry["latency"]:
    fail(f"table entry {args.config} (line {entry['line']} of {args.spec}) gives {entry['latency']} cycles, "
         f"the testbench measured {latency} cycles")
print(f"latency_table: PASS {args.config} latency {latency} cycles at {period} ns, as in the table")
