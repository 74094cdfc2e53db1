#!/bin/bash
# Strict antenna check of a GDS, with the metal and gates inside the SRAMs.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR [INSTANCES]
#
# Sign-off's antenna check (check_antennas) sees an SRAM only as its LEF
# states it, and the kit's antenna deck counts a driver or diode on every
# layer once any metal joins it. This check runs a run-time copy of the
# kit's deck (written to OUTDIR/strict.drc, never kept in the project) with
# three changes, as 'signoff help closing' gives them for ihp-sg13g2: no
# ratio is judged against the with-diode bar, and each layer's ratio is set
# to 0 only where a diffusion of more than 0.16 um2 is joined to the gate by
# that layer or the ones below it. scripts/antenna_report.py reads the
# report and gives the verdict (ANTENNA STRICT PASS or FAIL); INSTANCES, a
# list of instance boxes (scripts/antenna_instances.tcl), names the instance
# under each marker. ANTENNA_JOBS sets KLayout's threads (default 4).
#
# Any failure to make the deck, run it or read its report is a FAIL.
set -u
gds=$1
top=$2
out=$3
instances=${4:-}
jobs=${ANTENNA_JOBS:-4}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

fail() { echo "antenna-strict: $*"; echo "ANTENNA STRICT FAIL"; exit 1; }

[ -r "$gds" ] || fail "no GDS $gds"
[ -r "$deck_dir/antenna.drc" ] || fail "no kit antenna deck in $deck_dir"
command -v klayout >/dev/null || fail "no klayout on PATH"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# the run-time copy; each of the three changes must apply exactly once
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    count=$(grep -cF "$pattern" "$out/strict.drc")
    [ "$count" -eq 1 ] || fail "the kit's deck has changed: '$pattern' found $count times in the strict copy, not once"
done

rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$jobs" > "$out/klayout.log" 2>&1
status=$?
echo "antenna-strict: klayout exit $status after $(( $(date +%s) - start )) s, $jobs threads, log $out/klayout.log"
[ $status -eq 0 ] || fail "klayout exit $status"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule (Ant.i)"
[ -r "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"
if [ -n "$instances" ]; then
    "$python" "$here/antenna_report.py" "$out/antenna.lyrdb" --instances "$instances"
else
    "$python" "$here/antenna_report.py" "$out/antenna.lyrdb"
fi
