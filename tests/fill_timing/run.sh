#!/usr/bin/env bash
# scripts/fill_timing.sh must pass on the real inputs and fail on a missing GDS, a tightened limit, a cut figure
# and a design with no constrained path
set -u
cd "$(dirname "$0")/../.."

odb=${FILL_ODB:-build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb}
gds=${FILL_GDS:-}
out=${FILL_OUT:-build/fill_timing}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
    local label=$1 code=$2 pattern=$3
    shift 3
    "$@" >"$scratch/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$scratch/$label.log"; then
        echo "PASS $label: exit $status, '$pattern' found"
    else
        echo "FAIL $label: exit $status, expected $code with '$pattern'"
        tail -n 20 "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

if [ ! -r "$odb" ] || [ -z "$gds" ] || [ ! -r "$gds" ]; then
    echo "FAIL no routed database at '$odb' or no filled GDS at '$gds' (set FILL_ODB and FILL_GDS)"
    exit 1
fi

# real inputs
# The first run takes the whole measurement; later ones reuse the figures in
# FILL_OUT while the inputs and scripts stay the same.
expect good 0 "^FILL TIMING PASS$" scripts/fill_timing.sh "$odb" "$gds" "$out"

# no GDS
expect missing_gds 1 "^FILL TIMING FAIL: cannot read" scripts/fill_timing.sh "$odb" "$scratch/none.gds" "$scratch/missing"

# clk latency limit at slow below the measured mean
expect tight_latency 1 "^clk register latency mean, slow .* FAIL$" \
    env FILL_LATENCY_SLOW_MAX=1.0 scripts/fill_timing.sh "$odb" "$gds" "$out"

# setup figure cut short
mkdir -p "$scratch/cut"
cp "$out"/inputs.md5 "$out"/boxes.log "$out"/figures_*.txt "$scratch/cut/" 2>/dev/null
sed -i 's/^setup_slack .*/setup_slack/' "$scratch/cut/figures_filled_slow.txt" 2>/dev/null
expect cut_figure 1 "^unparsed: .*figures_filled_slow.txt:" scripts/fill_timing.sh "$odb" "$gds" "$scratch/cut"

# no constrained path: the timer's answer for an unconstrained design (1e30)
# must not pass any limit; worst_slack is replaced for this one session
cat >"$scratch/unconstrained.tcl" <<'TCL'
rename worst_slack sta_worst_slack
proc worst_slack {args} { return 1e30 }
source scripts/fill_timing.tcl
TCL
expect no_constrained_path 1 "fill_timing: no constrained path" \
    env FILL_STEP=time FILL_ODB="$odb" FILL_CORNER=slow FILL_SPEF="$out/bare_slow.spef" \
    FILL_FIGURES="$scratch/unconstrained_figures.txt" \
    openroad -no_splash -no_init -threads 1 -exit "$scratch/unconstrained.tcl"

exit $((failures > 0))
