#!/bin/bash
# scripts/compare_top_layers.py must pass on the two filled GDS files and fail
# on a moved TopMetal1 fill shape, a lost TopVia2 cut and an unfilled base
set -u
PYTHON=${PYTHON_EXE:-python3}
base=${COMPARE_BASE:?set COMPARE_BASE to the base revision\'s filled GDS}
revised=${COMPARE_REVISED:?set COMPARE_REVISED to revision B\'s filled GDS}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect() {
    local want=$1 name=$2; shift 2
    "$PYTHON" scripts/compare_top_layers.py "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok   $name ($want): $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL $name: expected $want, exit $status"; tail -n 5 "$work/$name.log"; failed=1
    fi
}

# bad copies of the revised GDS
"$PYTHON" - "$revised" "$work" <<'PY'
import sys
import klayout.db as kdb
source, work = sys.argv[1], sys.argv[2]

layout = kdb.Layout(); layout.read(source)
shapes = layout.top_cell().shapes(layout.find_layer(126, 22))
first = next(iter(shapes.each()))
shapes.transform(first, kdb.Trans(kdb.Vector(100, 0)))
layout.write(f"{work}/moved_fill.gds")

layout = kdb.Layout(); layout.read(source)
index = layout.find_layer(133, 0)
for cell in layout.each_cell():
    if not cell.shapes(index).is_empty():
        cell.shapes(index).erase(next(iter(cell.shapes(index).each())))
        break
layout.write(f"{work}/lost_cut.gds")

layout = kdb.Layout(); layout.read(source)
for number in (126, 134):
    layout.clear_layer(layout.find_layer(number, 22))
layout.write(f"{work}/unfilled.gds")
PY

expect pass good "$base" "$revised"
expect fail moved_fill "$base" "$work/moved_fill.gds"
expect fail lost_cut "$base" "$work/lost_cut.gds"
expect fail unfilled_base "$work/unfilled.gds" "$work/unfilled.gds"

[ $failed -eq 0 ] && echo "test compare_top_layers PASS" || { echo "test compare_top_layers FAIL"; exit 1; }
