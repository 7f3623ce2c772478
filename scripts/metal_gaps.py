"""Spacing and bend checks on the routing metal and via layers of a GDS, whole die, short edges included.

Usage: $PYTHON_EXE scripts/metal_gaps.py GDS REPORT [--window X0 Y0 X1 Y1]

Each gap is measured against the least spacing that the kit allows at any edge length, or, where the
kit's rule depends on direction rather than length (M4 to M7), against each direction's own value.
The flow's KLayout deck drops its M1 to M3 S.1 markers on polygons with an edge of 36 nm or less,
and sign-off runs that deck on a share of the die's windows, so this script stands in for both.

It writes one line per marker to REPORT ('RULE x0 y0 x1 y1 value', um, and the gap in nm or the
bend angle in degrees) and prints a count per rule. Exit status: 0 with no marker, 1 with markers,
2 when the GDS can't be read, has no single top cell, or has no shapes on a layer it must route on.
"""

import math
import sys

import klayout.db as kdb

# gds layer, and whether every routed level must have it (M7 and V6 are routed at the top only)
LAYERS = {
    "M1": ((19, 0), True),
    "M2": ((20, 0), True),
    "M3": ((30, 0), True),
    "M4": ((40, 0), True),
    "M5": ((50, 0), True),
    "M6": ((60, 0), True),
    "M7": ((70, 0), False),
    "V1": ((21, 0), True),
    "V2": ((25, 0), True),
    "V3": ((35, 0), True),
    "V4": ((45, 0), True),
    "V5": ((55, 0), True),
    "V6": ((65, 0), False),
}

# a gap is measured in any direction, a vertical or horizontal one only between edges that run
# parallel, and a corner one only between edges that share no parallel run
RULES = [
    ("M1.S.1", "M1", "gap", 18),
    ("M2.S.1", "M2", "gap", 18),
    ("M3.S.1", "M3", "gap", 18),
    ("M4.S.1", "M4", "vertical", 24),
    ("M4.S.2", "M4", "horizontal", 40),
    ("M4.S.3", "M4", "corner", 24),
    ("M4.AUX.3", "M4", "bend", None),
    ("M5.S.1", "M5", "horizontal", 24),
    ("M5.S.2", "M5", "vertical", 40),
    ("M5.S.3", "M5", "corner", 24),
    ("M5.AUX.3", "M5", "bend", None),
    ("M6.S.1", "M6", "vertical", 32),
    ("M6.S.2", "M6", "horizontal", 40),
    ("M6.S.3", "M6", "corner", 32),
    ("M6.AUX.3", "M6", "bend", None),
    ("M7.S.1", "M7", "horizontal", 32),
    ("M7.S.2", "M7", "vertical", 40),
    ("M7.S.3", "M7", "corner", 32),
    ("M7.AUX.3", "M7", "bend", None),
    ("V1.S.1", "V1", "gap", 18),
    ("V1.S.2", "V1", "corner", 23),
    ("V2.S.1", "V2", "gap", 18),
    ("V2.S.2", "V2", "corner", 23),
    ("V3.S.1", "V3", "gap", 18),
    ("V3.S.2", "V3", "corner", 23),
    ("V4.S.1-2-3", "V4", "gap", 33),
    ("V5.S.1-2-3", "V5", "gap", 33),
    ("V6.S.1-2-3", "V6", "gap", 45),
]


def gap_pairs(region, kind, distance):
    if kind == "gap":
        return region.space_check(distance, metrics=kdb.Metrics.Euclidian)
    if kind == "corner":
        # a projection below one database unit leaves only the pairs that meet at a corner
        return region.space_check(distance, metrics=kdb.Metrics.Euclidian, min_projection=0,
                                  max_projection=1)
    pairs = region.space_check(distance, metrics=kdb.Metrics.Projection)
    return pairs.with_angle_both(0 if kind == "vertical" else 90, False)


def bend_angle(pair):
    incoming, outgoing = pair.first, pair.second
    dx1, dy1 = incoming.dx(), incoming.dy()
    dx2, dy2 = outgoing.dx(), outgoing.dy()
    return math.degrees(math.atan2(dx1 * dy2 - dy1 * dx2, dx1 * dx2 + dy1 * dy2))


def main(argv):
    if len(argv) not in (3, 8) or (len(argv) == 8 and argv[3] != "--window"):
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    gds, report = argv[1], argv[2]
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"metal_gaps: can't read {gds}: {error}", file=sys.stderr)
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"metal_gaps: {gds} has {len(tops)} top cells, expected one", file=sys.stderr)
        return 2
    top = tops[0]
    dbu = layout.dbu

    # layers present
    indices = {}
    missing = []
    for name, ((number, datatype), required) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            indices[name] = index
        elif required:
            missing.append(name)
            print(f"MISS  {name}  no shapes on {number}/{datatype} in the GDS")
        else:
            print(f"none  {name}  no shapes on {number}/{datatype} in the GDS, its rules not checked")
    if missing:
        print(f"metal_gaps: {gds} has no {', '.join(missing)}, so it can't be checked", file=sys.stderr)
        return 2

    window = None
    if len(argv) == 8:
        window = kdb.DBox(*(float(value) for value in argv[4:8])).to_itype(dbu)
    store = kdb.DeepShapeStore()
    store.threads = 8
    regions = {}
    for name, index in indices.items():
        shapes = top.begin_shapes_rec(index)
        if window is not None:
            shapes.region = window
        regions[name] = kdb.Region(shapes, store)

    # checks
    lines = []
    counts = {}
    for rule, layer, kind, spacing_nm in RULES:
        if layer not in regions:
            continue
        region = regions[layer]
        if kind == "bend":
            pairs = region.corners_edge_pairs(angle_start=0, angle_end=90, include_min_angle=True,
                                              include_max_angle=True)
        else:
            pairs = gap_pairs(region, kind, round(spacing_nm / 1000 / dbu))
        counts[rule] = 0
        for pair in pairs.each():
            if kind == "bend":
                corner = pair.first.p2
                box = kdb.Box(corner, corner).enlarged(4, 4)
                value = abs(bend_angle(pair))
            else:
                box = pair.bbox()
                value = pair.distance() * dbu * 1000
            if window is not None and not box.touches(window):
                continue
            counts[rule] += 1
            lines.append(f"{rule} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f} {value:.1f}\n")

    with open(report, "w") as out:
        out.writelines(lines)
    for rule, layer, kind, spacing_nm in RULES:
        if rule not in counts:
            continue
        count = counts[rule]
        what = "bends" if kind == "bend" else f"gaps under {spacing_nm} nm"
        if kind not in ("gap", "bend"):
            what += f" ({kind})"
        print(f"{'MISS' if count else 'pass'}  {rule}  {count} {what}")
    total = sum(counts.values())
    print(f"metal_gaps: {total} markers in {gds}{' (window)' if window else ''}; places in {report}")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Exception as error:
        # an unexpected failure must not read as exit status 1, which means markers
        print(f"metal_gaps: check failed: {error!r}", file=sys.stderr)
        sys.exit(2)
