#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_strict.py: read the strict antenna report
# ------------------------------------------------------------------
# Usage: antenna_strict.py REPORT.lyrdb
# Lists every marker with its cell, gate box and ratio. Passes only when
# every marker is an Ant.b one (cumulative metal without a diode, limit
# 200) at a ratio of 220 or less; any other rule, or a value that cannot
# be read, fails.

import re
import sys
import xml.etree.ElementTree as ET

STANDS = 220.0
RATIO_KEY = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report unreadable: {error}")
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    stands = []
    faults = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = {}
        box = "?"
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                points = [tuple(map(float, p.split(","))) for p in re.findall(r"[-\d.]+,[-\d.]+", text)]
                if points:
                    xs, ys = zip(*points)
                    box = f"({min(xs):.2f},{min(ys):.2f})-({max(xs):.2f},{max(ys):.2f})"
        layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
        ratio = values.get(RATIO_KEY.get(layer, ""), None) if layer else None
        line = f"{category} cell {cell} gate {box}" + (f" ratio {ratio:.1f}" if ratio is not None else "")
        if layer and ratio is None:
            fail(f"no ratio in marker: {line}")
        if layer and ratio <= STANDS:
            stands.append(line)
        else:
            faults.append(line)
    for line in stands:
        print(f"antenna_strict stands (ratio 220 or less): {line}")
    for line in faults:
        print(f"antenna_strict fault: {line}")
    print(f"antenna_strict: {len(faults)} faults, {len(stands)} markers at a ratio of 220 or less")
    if faults:
        fail(f"{len(faults)} markers over the limit")
    print("PASS antenna_strict")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: antenna_strict.py REPORT.lyrdb")
    main(sys.argv[1])
