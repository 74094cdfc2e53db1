#!/bin/bash
# flow/probe/fill_density.py must pass fill kept inside the outline and fail
# fill closer to the edge than its layer's fill-to-metal spacing
set -u
PYTHON=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

"$PYTHON" - "$work" <<'PY'
import sys
import klayout.db as kdb
work = sys.argv[1]
for name, metal2, topmetal1 in (("inside", 420, 3000), ("metal2_edge", 200, 3000), ("topmetal1_edge", 420, 2500)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pelotas_dse")
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, 100000, 100000))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 50000, 100000, 50200))
    top.shapes(layout.layer(10, 22)).insert(kdb.Box(metal2, 1000, metal2 + 5000, 6000))
    top.shapes(layout.layer(126, 22)).insert(kdb.Box(20000, topmetal1, 30000, topmetal1 + 10000))
    layout.write(f"{work}/{name}.gds")
PY

for case in inside:pass metal2_edge:fail topmetal1_edge:fail; do
    name=${case%%:*}; want=${case##*:}
    "$PYTHON" flow/probe/fill_density.py "$work/$name.gds" > "$work/$name.log" 2>&1
    status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok   $name ($want): $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL $name: expected $want, exit $status"; cat "$work/$name.log"; failed=1
    fi
done

[ $failed -eq 0 ] && echo "test fill_density PASS" || { echo "test fill_density FAIL"; exit 1; }
