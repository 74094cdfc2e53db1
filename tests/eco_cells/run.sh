#!/usr/bin/env bash
# scripts/eco_cells.py must fail on a lowered budget, on a patch over the budget and on a missing database
set -u
cd "$(dirname "$0")/../.."

base=${ECO_BASE_ODB:-build/flow/results/ihp-sg13g2/pelotas_dse/base/6_final.odb}
eco=${ECO_ODB:-build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
    local label=$1 code=$2 word=$3
    shift 3
    python3 scripts/eco_cells.py "$@" >"$scratch/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq "$code" ] && grep -q "^$word" "$scratch/$label.log"; then
        echo "PASS $label: exit $status, $(grep "^$word" "$scratch/$label.log")"
    else
        echo "FAIL $label: exit $status, expected $code with $word"
        tail -n 20 "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

for path in "$base" "$eco"; do
    if [ ! -r "$path" ]; then
        echo "FAIL no database at $path"
        exit 1
    fi
done

# the real pair within its budget, then with a budget one under its count
expect real_pair 0 PASS --base "$base" --eco "$eco"
changed=$(sed -n 's/^total *\([0-9]*\).*/\1/p' "$scratch/real_pair.log")
expect lowered_budget 1 FAIL --base "$base" --eco "$eco" --budget $((${changed:-1} - 1))

# 301 cells of the base shifted by one site, against the default budget
cat >"$scratch/shift.tcl" <<TCL
read_db $base
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [\$inst getMaster]
    if {[\$master isBlock] || [\$master getType] eq "CORE_SPACER"} continue
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + [[\$master getSite] getWidth]}] \$y
    if {[incr moved] == 301} break
}
write_db $scratch/shifted.odb
TCL
openroad -exit -no_init -no_splash "$scratch/shift.tcl" >"$scratch/shift.log" 2>&1
expect over_budget 1 FAIL --base "$base" --eco "$scratch/shifted.odb"

# no database at all
expect missing_odb 2 FAIL --base "$base" --eco "$scratch/none.odb"

exit $((failures > 0))
