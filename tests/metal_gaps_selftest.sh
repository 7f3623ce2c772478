#!/bin/bash
# scripts/metal_gaps.py must pass two M2 wire ends 18 nm apart and fail them 10 nm apart. Both
# ends are 18 nm short edges, where the flow's deck drops its S.1 markers.
set -u
dir=build/metal_gaps_selftest
mkdir -p $dir
for gap in 18 10; do
    "${PYTHON_EXE:?}" - $dir/ends_$gap.gds $gap <<'PY' || exit 2
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("ends")
m2 = layout.layer(20, 0)
gap = int(sys.argv[2]) * 4
# two horizontal M2 wires 18 nm wide, 1 um long, end to end
top.shapes(m2).insert(kdb.Box(0, 0, 4000, 72))
top.shapes(m2).insert(kdb.Box(4000 + gap, 0, 8000 + gap, 72))
# M1 must be present for the script to read the layout
top.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 1000, 72, 2000))
layout.write(sys.argv[1])
PY
done
status=0
"${PYTHON_EXE:?}" scripts/metal_gaps.py $dir/ends_18.gds $dir/ends_18.txt; good=$?
"${PYTHON_EXE:?}" scripts/metal_gaps.py $dir/ends_10.gds $dir/ends_10.txt; bad=$?
if [ $good -ne 0 ]; then echo "metal_gaps selftest: FAIL, ends 18 nm apart gave status $good"; status=1; fi
if [ $bad -ne 1 ]; then echo "metal_gaps selftest: FAIL, ends 10 nm apart gave status $bad"; status=1; fi
if [ $bad -eq 1 ] && ! grep -q "^M2 .* 10.0$" $dir/ends_10.txt; then
    echo "metal_gaps selftest: FAIL, the 10 nm gap is not in its report"; status=1
fi
[ $status -eq 0 ] && echo "metal_gaps selftest: pass (18 nm passed, 10 nm failed as M2 at 10.0 nm)"
exit $status
