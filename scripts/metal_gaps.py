"""Gaps between shapes of one metal layer below the kit's least spacing, at any edge length.

Usage: $PYTHON_EXE scripts/metal_gaps.py GDS REPORT [--window X0 Y0 X1 Y1]

The kit's design rules ask 18 nm between two M1, M2 or M3 edges when both are longer than 36 nm
(rule S.1), and more when either is shorter (25 to 31 nm, rules S.2 to S.5), so two edges closer
than 18 nm break a rule whatever their lengths. The flow's KLayout deck drops every marker of its
S.1 check on a polygon that has an edge of 36 nm or less, and sign-off runs that deck on a share
of the die's windows. This script measures the whole GDS, cell contents included, on M1 (19/0),
M2 (20/0) and M3 (30/0): every pair of edges of one layer closer than 18 nm, corners included
(Euclidean), between or within polygons. Pin shapes are drawn on the same layers and count.

It writes one line per gap to REPORT ('LAYER x0 y0 x1 y1 distance_nm', um) and prints a count per
layer. Exit status: 0 with no gap, 1 with gaps, 2 when the GDS can't be read or holds no M1.
"""

import sys

import klayout.db as kdb

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
LEAST_SPACING_NM = 18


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
    window = None
    if len(argv) == 8:
        window = kdb.DBox(*(float(value) for value in argv[4:8])).to_itype(layout.dbu)
    store = kdb.DeepShapeStore()
    store.threads = 8
    distance = round(LEAST_SPACING_NM / 1000 / layout.dbu)
    lines = []
    counts = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            if name == "M1":
                print(f"metal_gaps: {gds} has no M1 ({number}/{datatype})", file=sys.stderr)
                return 2
            counts[name] = 0
            continue
        shapes = top.begin_shapes_rec(index)
        if window is not None:
            shapes.region = window
        region = kdb.Region(shapes, store)
        pairs = region.space_check(distance, False, kdb.Metrics.Euclidian)
        if window is not None:
            pairs = pairs.inside(kdb.Region(window))
        counts[name] = pairs.count()
        for pair in pairs.each():
            box = pair.bbox()
            lines.append(f"{name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                         f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} "
                         f"{pair.distance() * layout.dbu * 1000:.1f}\n")
    with open(report, "w") as out:
        out.writelines(lines)
    total = sum(counts.values())
    for name, count in counts.items():
        print(f"{'MISS' if count else 'pass'}  gaps/{name}  {count} gaps under {LEAST_SPACING_NM} nm")
    print(f"metal_gaps: {total} gaps in {gds}{' (window)' if window else ''}; places in {report}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
