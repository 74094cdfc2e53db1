#!/bin/sh
# The port-arc comparison must fail on a missing view and on an arc that one
# folder lacks, and pass on two equal folders.
#   COMPARE_VIEWS=DIR tests/compare_port_arcs/run.sh   (DIR: hand-off views)
set -u
views=${COMPARE_VIEWS:?set COMPARE_VIEWS to a folder of hand-off views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
expect() {
    want=$1; shift
    python3 scripts/compare_port_arcs.py "$@" > "$work/out.txt" 2>&1
    got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ]; then echo "PASS $label"
    elif [ "$want" = fail ] && [ $got -eq 1 ]; then echo "PASS $label (rejected: $(grep -m1 '^FAIL' "$work/out.txt"))"
    else echo "FAIL $label (exit $got)"; failed=1; fi
}
mkdir "$work/same" "$work/missing" "$work/lost"
cp "$views"/*.lib "$work/same/"
cp "$views"/*.lib "$work/missing/"; rm "$work/missing/pelotas_dse_shift_fast_1p32V_m40C.lib"
cp "$views"/*.lib "$work/lost/"
# drop the first hold arc of the slow functional view
python3 - "$work/lost/pelotas_dse_func_slow_1p08V_125C.lib" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"\n\s*timing\(\) \{\s*related_pin : \"[^\"]+\";\s*timing_type : hold_rising;.*?\n      \}\n", text, re.S)
assert match, "no hold arc found"
open(path, "w").write(text[:match.start()] + "\n" + text[match.end():])
PY
label="equal views"; expect pass "$views" "$work/same"
label="a view missing"; expect fail "$views" "$work/missing"
label="a hold arc lost"; expect fail "$views" "$work/lost"
[ $failed -eq 0 ] && echo "test-compare-arcs PASS" || echo "test-compare-arcs FAIL"
exit $failed
