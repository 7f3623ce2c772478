#!/bin/bash
# scripts/metal_gaps.py must pass a layout drawn at exactly the least spacings it checks, and fail
# each of its rules on a copy of that layout with one fault added. The M1 to M3 faults are two wire
# ends 10 nm apart in two instances, the short edges on which the flow's deck drops its markers.
set -u
dir=build/metal_gaps_selftest
rm -rf $dir
mkdir -p $dir

# cases
"${PYTHON_EXE:?}" - $dir <<'PY' || { echo "metal_gaps selftest: FAIL, the cases were not written"; exit 2; }
import sys

import klayout.db as kdb

out = sys.argv[1]
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
          "M6": (60, 0), "M7": (70, 0), "V1": (21, 0), "V2": (25, 0), "V3": (35, 0),
          "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}

# width and least spacing across and along the routing direction, in nm
METALS = {"M1": (18, 18, 18), "M2": (18, 18, 18), "M3": (18, 18, 18),
          "M4": (24, 24, 40), "M5": (24, 24, 40), "M6": (32, 32, 40), "M7": (32, 32, 40)}
VERTICAL = {"M1", "M3", "M5", "M7"}

# via size, least gap and least corner-to-corner gap
VIAS = {"V1": (18, 18, 23), "V2": (18, 18, 23), "V3": (18, 18, 23),
        "V4": (24, 33, 33), "V5": (24, 33, 33), "V6": (32, 45, 45)}


def box(layer, x0, y0, x1, y1):
    return layer, kdb.Box(x0 * 4, y0 * 4, x1 * 4, y1 * 4)


def wire(layer, x0, y0, x1, y1):
    if layer in VERTICAL:
        x0, y0, x1, y1 = y0, x0, y1, x1
    return box(layer, x0, y0, x1, y1)


def legal_shapes(skip=()):
    shapes = []
    for index, (name, (width, across, along)) in enumerate(METALS.items()):
        if name in skip:
            continue
        base = index * 3000
        shapes += [wire(name, base, 0, base + 1000, width),
                   wire(name, base, width + across, base + 1000, 2 * width + across),
                   wire(name, base + 1000 + max(along, 31), 0, base + 2000, width),
                   wire(name, base + 1000 + max(along, 31), width + across, base + 2000,
                        2 * width + across)]
    for index, (name, (size, gap, corner)) in enumerate(VIAS.items()):
        if name in skip:
            continue
        base = index * 1000
        step = -(-corner * 1000 // 1414)
        shapes += [box(name, base, 2000, base + size, 2000 + size),
                   box(name, base + size + gap, 2000, base + 2 * size + gap, 2000 + size),
                   box(name, base + 2 * size + gap + step, 2000 + size + step,
                       base + 3 * size + gap + step, 2000 + 2 * size + step)]
    return shapes


def write(name, shapes, ends=None):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    for layer, shape in shapes:
        top.shapes(layout.layer(*LAYERS[layer])).insert(shape)
    if ends is not None:
        end = layout.create_cell("end")
        end.shapes(layout.layer(*LAYERS[ends])).insert(kdb.Box(0, 0, 4000, 72))
        for x in (0, 4000 + 40):
            top.insert(kdb.CellInstArray(end.cell_index(), kdb.Trans(x, 8000 * 4)))
    layout.write(f"{out}/{name}.gds")


# expected markers: case, rule, count, value
expected = []
write("clean", legal_shapes())

for name in ("M1", "M2", "M3"):
    write(f"{name}.S.1", legal_shapes(), ends=name)
    expected.append((f"{name}.S.1", f"{name}.S.1", 1, "10.0"))

# S.1 is the side gap and S.2 the tip gap on every upper metal, whichever way it runs. A corner
# gap is reported twice, once by the facing horizontal edges and once by the vertical ones.
for name in ("M4", "M5", "M6", "M7"):
    width, across, along = METALS[name]
    y = 8000
    faults = {
        "S.1": ([wire(name, 0, y, 1000, y + width),
                 wire(name, 200, y + width + across - 4, 1200, y + 2 * width + across - 4)],
                f"{across - 4:.1f}", 1),
        "S.2": ([wire(name, 0, y, 1000, y + width), wire(name, 1030, y, 2000, y + width)], "30.0", 1),
        "S.3": ([wire(name, 0, y, 1000, y + width),
                 wire(name, 1012, y + width + 12, 2000, y + 2 * width + 12)], "17.0", 2),
        "AUX.3": ([wire(name, 0, y, 1000, y + width), wire(name, 1000 - width, y, 1000, y + 300)],
                  "90.0", 1),
    }
    for suffix, (shapes, value, count) in faults.items():
        rule = f"{name}.{suffix}"
        write(rule, legal_shapes() + shapes)
        expected.append((rule, rule, count, value))

for name, (size, gap, corner) in VIAS.items():
    y = 9000
    rule = f"{name}.S.1" if corner == 23 else f"{name}.S.1-2-3"
    write(rule, legal_shapes() + [box(name, 0, y, size, y + size),
                                  box(name, size + gap - 5, y, 2 * size + gap - 5, y + size)])
    expected.append((rule, rule, 1, f"{gap - 5:.1f}"))
    if corner == 23:
        rule = f"{name}.S.2"
        write(rule, legal_shapes() + [box(name, 0, y, size, y + size),
                                      box(name, size + 14, y + size + 14, 2 * size + 14,
                                          y + 2 * size + 14)])
        expected.append((rule, rule, 2, "19.8"))

# a required layer left out, and the top levels' layers left out
write("no_V5", legal_shapes(skip=("V5",)))
write("no_M7_V6", legal_shapes(skip=("M7", "V6")))

with open(f"{out}/expected.txt", "w") as listing:
    for case, rule, count, value in expected:
        listing.write(f"{case} {rule} {count} {value}\n")
PY

status=0
fail() { echo "metal_gaps selftest: FAIL, $*"; status=1; }
run() { "${PYTHON_EXE:?}" scripts/metal_gaps.py "$@" > $dir/last.log 2>&1; }

# layout at the least spacings
run $dir/clean.gds $dir/clean.txt; code=$?
[ $code -eq 0 ] || { fail "the layout at the least spacings gave status $code"; grep -v "^pass" $dir/last.log; }

# one fault per rule
while read -r case rule count value; do
    run $dir/$case.gds $dir/$case.txt; code=$?
    if [ $code -ne 1 ]; then fail "$case gave status $code"; grep -v "^pass" $dir/last.log; continue; fi
    found=$(grep -c "^$rule .* $value$" $dir/$case.txt)
    others=$(grep -vc "^$rule " $dir/$case.txt)
    [ "$found" -eq "$count" ] || fail "$case has $found $rule markers at $value nm, expected $count"
    [ "$others" -eq 0 ] || fail "$case has $others markers of other rules: $(grep -v "^$rule " $dir/$case.txt | head -3)"
    grep -q "^MISS  $rule  $count " $dir/last.log || fail "$case has no MISS line for $rule"
done < $dir/expected.txt
cases=$(wc -l < $dir/expected.txt)

# missing layers
run $dir/no_V5.gds $dir/no_V5.txt; code=$?
[ $code -eq 2 ] || fail "a layout without V5 gave status $code"
grep -q "^MISS  V5  no shapes" $dir/last.log || fail "a layout without V5 has no MISS line for V5"
run $dir/no_M7_V6.gds $dir/no_M7_V6.txt; code=$?
[ $code -eq 0 ] || fail "a layout without M7 and V6 gave status $code"
grep -q "^none  M7 " $dir/last.log || fail "a layout without M7 does not say so"
run $dir/missing.gds $dir/missing.txt; code=$?
[ $code -eq 2 ] || fail "a missing GDS gave status $code"

# windows on and off the fault
run $dir/M2.S.1.gds $dir/window_on.txt --window 0.9 7.9 1.1 8.1; code=$?
[ $code -eq 1 ] || fail "a window on the M2 wire ends gave status $code"
run $dir/M2.S.1.gds $dir/window_off.txt --window 5 5 6 6; code=$?
[ $code -eq 0 ] || fail "a window away from the M2 wire ends gave status $code"

[ $status -eq 0 ] && echo "metal_gaps selftest: pass (layout at the least spacings passed, $cases faults each failed on its own rule, missing layers and windows handled)"
exit $status
