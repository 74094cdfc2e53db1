#!/usr/bin/env bash
# scripts/eco_patch.py must reject a patch that fresh patterns show to be wrong
set -u
cd "$(dirname "$0")/../.."

base=${ECO_BASE_V:-build/flow/results/ihp-sg13g2/pelotas_dse/base/6_final.v}
revised=${ECO_REVISED_V:-build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/1_2_yosys.v}
locations=${ECO_LOCATIONS:-$(dirname "$base")/locations.txt}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
    local label=$1 code=$2 line=$3
    shift 3
    python3 scripts/eco_patch.py --base "$base" --revised "$revised" \
        --patch "$scratch/$label.tcl" --work "$scratch/$label" "$@" >"$scratch/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq "$code" ] && grep -Eq "$line" "$scratch/$label.log"; then
        echo "PASS $label: exit $status, $(grep -E "$line" "$scratch/$label.log")"
    else
        echo "FAIL $label: exit $status, expected $code with '$line'"
        tail -n 20 "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

for path in "$base" "$revised" "$locations"; do
    if [ ! -r "$path" ]; then
        echo "FAIL no netlist at $path"
        exit 1
    fi
done

# the patch of the real pair, with the cell locations as the flow gives them
expect real_pair 0 "fresh patterns: 0 endpoints differ" --locations "$locations"

# Without locations every equal net may be reused, and on the 1.3 base the
# search took one for hrdata[0] that its own patterns could not tell apart
# (r67); the wide final check must reject that patch.
expect no_locations 1 "fresh patterns: [1-9][0-9]* endpoints differ"

# Eight search patterns, with no wide run to add the rare ones, never show
# the diagonal terms, so the search finds nothing to patch, and the final
# check with fresh patterns must catch it.
expect few_patterns 1 "fresh patterns: [1-9][0-9]* endpoints differ" --patterns 8 --wide 0

exit $((failures > 0))
