#!/usr/bin/env python3
"""Appends the detailed router's violation markers to a layout dump as mark lines, for
layout_picture.py."""
import re
import sys

if len(sys.argv) != 2:
    raise SystemExit("usage: drc_marks.py DRC_REPORT >> DUMP")

count = 0
with open(sys.argv[1]) as handle:
    for line in handle:
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            print(f"mark {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}")
            count += 1
if count == 0:
    raise SystemExit(f"{sys.argv[1]}: no violation markers")
