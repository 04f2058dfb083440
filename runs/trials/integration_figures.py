# =============================================================================
# integration_figures.py : sign-off figures for the integration notes
# =============================================================================
# Usage: python3 runs/trials/integration_figures.py <build>/signoff/derby_dmap
# Prints one line per figure for runs/trials/integration_figures.tcl, and a
# FAIL line for each figure that is missing; exits 1 after any FAIL.

import collections
import csv
import json
import os
import re
import sys

folder = sys.argv[1]
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def role(corner):
    for name in ("slow", "typ", "fast"):
        if corner.startswith(name):
            return name
    return None


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
report_path = os.path.join(folder, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{report_path} cannot be read: {error}")
    sys.exit(1)

figures = report.get("figures", {})
items = {}
notes = {}
for check, entry in report.get("checks", {}).items():
    notes[check] = entry.get("notes", [])
    for item in entry.get("items", []):
        items[f"{check}:{item['name']}"] = item["text"]

print(f"verdict {report.get('verdict', 'none')}")

# -----------------------------------------------------------------------------
# Mean register arrival and port register spread, mode func
# -----------------------------------------------------------------------------
corners = {}
for key in figures:
    found = re.fullmatch(r"clock_arrival_clk_core_func_(\w+?)_ns", key)
    if found and role(found.group(1)):
        corners[role(found.group(1))] = found.group(1)

for name in ("slow", "typ", "fast"):
    corner = corners.get(name)
    if corner is None:
        fail(f"no clock arrival at a {name} corner in {report_path}")
        continue
    for clock in ("clk_core", "clk_reg"):
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key in figures:
            print(f"arrival {clock} {name} {figures[key]}")
        else:
            fail(f"{key} is not in {report_path}")
    text = items.get(f"clocks:port_skew/func/{corner}/clk_core", "")
    found = re.match(r"([\d.eE+-]+) ns \(at most ([\d.]+)\)", text)
    if found:
        print(f"spread clk_core {name} {found.group(1)} {found.group(2)}")
    else:
        fail(f"no clk_core port skew at {corner} in {report_path}")

# -----------------------------------------------------------------------------
# Static drop
# -----------------------------------------------------------------------------
for net in ("VDD", "VSS"):
    text = items.get(f"ir:drop/{net}", "")
    found = re.match(r"([\d.eE+-]+) % \(at most [\d.]+\), ([\d.eE+-]+) mV at (\S+) \(([\d.-]+), ([\d.-]+)\)", text)
    if found:
        print(f"drop {net} {found.group(2)} {found.group(1)} {found.group(3)} {found.group(4)} {found.group(5)}")
    else:
        fail(f"no drop on {net} in {report_path}")
    found = re.search(rf"{net} at the (\d+) points", " ".join(notes.get("ir", [])))
    if found:
        print(f"sources {net} {found.group(1)}")
    else:
        fail(f"no feed point count for {net} in the notes of {report_path}")

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Total and clock network are sign-off's own figures; the rest is summed per
# cell type from sign-off's power of each instance.
for key, label in (("power_mw", "total"), ("clock_power_mw", "clock")):
    if key in figures:
        print(f"power {label} {figures[key]}")
    else:
        fail(f"{key} is not in {report_path}")

instances_path = os.path.join(folder, "power", "instances.tsv")
by_cell = collections.Counter()
try:
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            by_cell[row["cell"]] += float(row["total_w"]) * 1e3
except (OSError, KeyError, ValueError) as error:
    fail(f"{instances_path} cannot be read: {error}")
for cell, power in sorted(by_cell.items()):
    print(f"cell_power {cell} {power}")

# -----------------------------------------------------------------------------
# Scan timing, mode shift
# -----------------------------------------------------------------------------
for name in ("slow", "typ", "fast"):
    corner = corners.get(name)
    if corner is None:
        continue
    for kind in ("setup", "hold"):
        key = f"{kind}_slack_shift_{corner}_ns"
        if key in figures:
            print(f"shift {kind} {name} {figures[key]}")
        else:
            fail(f"{key} is not in {report_path}")

    # The worst scan_out slack is taken over the scan_out endpoints alone,
    # from the timer's table of every endpoint.
    table_path = os.path.join(folder, "timing", "shift", corner, "sta.tsv")
    worst = None
    try:
        with open(table_path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "output setup"] and fields[5].startswith("scan_out["):
                    slack = float(fields[4])
                    worst = slack if worst is None else min(worst, slack)
    except (OSError, IndexError, ValueError) as error:
        fail(f"{table_path} cannot be read: {error}")
    if worst is None:
        fail(f"no scan_out setup slack in {table_path}")
    else:
        print(f"shift scan_out {name} {worst}")

sys.exit(1 if failures else 0)
