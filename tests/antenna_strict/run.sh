#!/bin/bash
# Test of the strict antenna check (scripts/antenna_strict.sh) on six small
# generated layouts (make_cases.py): each verdict must be the expected one.
#   tests/antenna_strict/run.sh [WORKDIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/tests/antenna_strict}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
"$python" "$here/make_cases.py" "$work/gds" || { echo "antenna-strict test: FAIL (cases not made)"; exit 1; }
failed=0
for pair in no_diode:FAIL diode_metal1:PASS diode_metal4:FAIL small_plate:PASS plate_208:PASS plate_228:FAIL; do
    name=${pair%%:*}
    expected=${pair#*:}
    ANTENNA_JOBS=2 "$root/scripts/antenna_strict.sh" "$work/gds/$name.gds" TOP "$work/$name" > "$work/$name.log" 2>&1
    verdict=$(grep -o '^ANTENNA STRICT [A-Z]*' "$work/$name.log" | tail -n 1)
    if [ "$verdict" = "ANTENNA STRICT $expected" ]; then
        echo "ok    $name: $verdict"
    else
        echo "FAIL  $name: expected ANTENNA STRICT $expected, got '${verdict:-no verdict}' ($work/$name.log)"
        failed=1
    fi
    sed -n 's/^  cell /        cell /p' "$work/$name.log"
done
if [ $failed -ne 0 ]; then echo "antenna-strict test: FAIL"; exit 1; fi
echo "antenna-strict test: PASS"
