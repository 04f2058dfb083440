"""Lists the markers of the strict antenna deck and gives the verdict.

Usage: antenna_report.py LYRDB TOPCELL REPORT

Every marker is written to REPORT with its rule, cell, gate position and
the cumulative ratio that the rule judged. A metal-ratio marker (Ant.b) is a
failure above 220, the ratio that may stand under this deck, against the
technology LEF's limit of 200; any other marker is a failure as it stands.
Exits 1 on a failure, and on a report that cannot be read in full: an item
without a rule, a polygon or the rule's ratio.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

STANDING = 220.0
LIMIT = 200.0
# The cumulative ratio that each metal step of the deck judges
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def read_items(path):
    items = []
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge|path): ", text):
                polygon = text
            else:
                raise SystemExit(f"antenna report: unparsed value {text!r} in {path}")
        if not rule or polygon is None:
            raise SystemExit(f"antenna report: an item without a rule or shape in {path}")
        points = [tuple(float(c) for c in p.split(",")) for p in re.findall(r"(-?[\d.]+,-?[\d.]+)", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        items.append((rule, cell, x, y, values))
    return items


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: antenna_report.py LYRDB TOPCELL REPORT")
    path, topcell, report = sys.argv[1:]
    items = read_items(path)
    lines = []
    failures = 0
    standing = 0
    for rule, cell, x, y, values in sorted(items, key=lambda i: (i[0], i[1], i[2], i[3])):
        metal = re.match(r"Ant\.b_(\w+)$", rule)
        if metal:
            name = METAL_RATIO.get(metal.group(1))
            if name is None or name not in values:
                raise SystemExit(f"antenna report: {rule} at {x:.2f} {y:.2f} has no ratio {name}")
            ratio = values[name]
            verdict = "FAIL" if ratio > STANDING else "stands"
            lines.append(f"{verdict:6s} {rule:18s} {cell} gate at {x:10.2f} {y:10.2f} ratio {ratio:8.1f} (limit {LIMIT:.0f}, stands to {STANDING:.0f})")
        else:
            verdict = "FAIL"
            lines.append(f"{verdict:6s} {rule:18s} {cell} gate at {x:10.2f} {y:10.2f}")
        if verdict == "FAIL":
            failures += 1
        else:
            standing += 1
    summary = (f"strict antenna on {topcell}: {len(items)} markers, {failures} failing, "
               f"{standing} standing between {LIMIT:.0f} and {STANDING:.0f}: {'FAIL' if failures else 'PASS'}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines + [summary]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
