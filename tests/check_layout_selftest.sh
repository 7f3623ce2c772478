#!/usr/bin/env bash
# the layout check fails on a damaged copy of a routed partition, on an abstract whose M6 is
# blocked end to end and on one whose M6 strips end at the bands' edges, and passes the abstract
# that the views wrote
set -uo pipefail
odb=$1
lef=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ODB=$odb DAMAGED=$work/damaged.odb openroad -exit -no_init -no_splash tests/cases/damage_layout.tcl > "$work/damage.log" 2>&1 || {
  cat "$work/damage.log"
  echo "selftest: could not write the damaged copy"
  exit 1
}

# the abstract as the writer leaves it, with every layer bloated
cat > "$work/bloated.tcl" <<EOF
read_db $odb
write_abstract_lef -bloat_occupied_layers $work/bloated.lef
EOF
openroad -exit -no_init -no_splash "$work/bloated.tcl" > "$work/bloated.log" 2>&1 || {
  cat "$work/bloated.log"
  echo "selftest: could not write the bloated abstract"
  exit 1
}

# An empty pending list, so that a row held open for the real design cannot hide a miss.
PENDING=/dev/null LEVEL=atu_partition ODB=$work/damaged.odb LEF=$work/bloated.lef \
  openroad -exit -no_init -no_splash scripts/check_layout.tcl > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "selftest: the check returned $status on the damaged copy, not 1"
  exit 1
fi
for miss in m6_tracks m6_abstract clock_layers slvt_share; do
  if ! grep -q "^MISS  $miss " "$work/check.log"; then
    echo "selftest: the check did not report $miss"
    exit 1
  fi
done

# strips that end at the bands' edges close each band's two outer tracks to the top
ODB=$odb OUT=$work/strips.lef openroad -exit -no_init -no_splash tests/cases/strips_at_bands.tcl > "$work/strips.log" 2>&1 || {
  cat "$work/strips.log"
  echo "selftest: could not write the abstract with strips at the bands' edges"
  exit 1
}
PENDING=/dev/null LEVEL=atu_partition ODB=$odb LEF=$work/strips.lef \
  openroad -exit -no_init -no_splash scripts/check_layout.tcl > "$work/check_strips.log" 2>&1
status=$?
cat "$work/check_strips.log"
if [ "$status" -ne 1 ] || ! grep -q "^MISS  m6_abstract .* 0 overlaps with" "$work/check_strips.log"; then
  echo "selftest: the check returned $status on the abstract with strips at the bands' edges, and m6_abstract did not miss with no overlap"
  exit 1
fi

PENDING=/dev/null LEVEL=atu_partition ODB=$work/damaged.odb LEF=$lef \
  openroad -exit -no_init -no_splash scripts/check_layout.tcl > "$work/check_views.log" 2>&1
status=$?
cat "$work/check_views.log"
if [ "$status" -ne 1 ] || ! grep -q "^pass  m6_abstract " "$work/check_views.log"; then
  echo "selftest: the check returned $status on the damaged copy with $lef, and m6_abstract did not pass"
  exit 1
fi
echo "selftest: the check fails on the damaged copy, the bloated abstract and the strips at the bands' edges, and passes $lef, as it should"
