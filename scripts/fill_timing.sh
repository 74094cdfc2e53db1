#!/usr/bin/env bash
# Timing of a routed database with and without the metal fill of its GDS
#   scripts/fill_timing.sh ROUTED_ODB FILLED_GDS OUT_FOLDER
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
    echo "usage: $0 ROUTED_ODB FILLED_GDS OUT_FOLDER"
    exit 2
fi
odb=$1
gds=$2
out=$3
jobs=${FILL_JOBS:-3}
python=${PYTHON_EXE:-python3}

# limits
setup_min=${FILL_SETUP_MIN:-0}
hold_min=${FILL_HOLD_MIN:-0}
slew_max=${FILL_SLEW_MAX:-0.150}
latency_slow_max=${FILL_LATENCY_SLOW_MAX:-2.5}
latency_fast_max=${FILL_LATENCY_FAST_MAX:-1.4}

fail() {
    echo "FILL TIMING FAIL: $*"
    exit 1
}

for input in "$odb" "$gds"; do
    [ -r "$input" ] || fail "cannot read $input"
done
mkdir -p "$out" || fail "cannot make $out"
odb=$(realpath "$odb")
gds=$(realpath "$gds")
out=$(realpath "$out")
corners="slow fast typ"

# inputs of the figures
# A folder that already holds the figures of the same inputs and scripts is
# only checked again, which keeps tests/fill_timing short; FILL_RERUN=1 runs
# the whole measurement anyway.
stamp=$( (md5sum "$odb" "$gds" "$root/scripts/fill_timing.tcl" "$root/scripts/fill_timing.sh" "$root/constraints/pelotas_dse.sdc" \
    | cut -d' ' -f1; echo "${PDK_ROOT:-} ${FLOW_HOME:-}") | md5sum | cut -d' ' -f1)
current=0
if [ "${FILL_RERUN:-0}" != 1 ] && [ "$(cat "$out/inputs.md5" 2>/dev/null)" = "$stamp" ]; then
    current=1
    for state in bare filled; do
        for corner in $corners; do
            [ -s "$out/figures_${state}_$corner.txt" ] || current=0
        done
    done
fi

run_job() {
    local log=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    env "$@" openroad -no_splash -no_init -threads 1 -exit "$root/scripts/fill_timing.tcl" >"$log" 2>&1 &
}

if [ "$current" = 0 ]; then
    rm -f "$out/inputs.md5" "$out"/figures_*.txt "$out"/*.spef "$out/boxes.txt" "$out/report.txt"
    started=$(date +%s)

    # fill boxes of the GDS
    "$python" - "$gds" "$out/boxes.txt" >"$out/boxes.log" 2>&1 <<'PYTHON' || fail "cannot read the fill of $gds, see $out/boxes.log"
import sys
import klayout.db as kdb

gds, boxes_file = sys.argv[1:3]
fill_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
layout = kdb.Layout()
layout.read(gds)
top = layout.cell("pelotas_dse")
if top is None:
    sys.exit("no cell pelotas_dse in " + gds)
total = 0
with open(boxes_file, "w") as boxes:
    for name, number in fill_layers.items():
        index = layout.find_layer(number, 22)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_box():
                    pieces = [shape.box.transformed(shapes.trans())]
                elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    # Fill is drawn as boxes; a polygon is cut into the boxes that make it up.
                    pieces = []
                    for part in shape.polygon.transformed(shapes.trans()).decompose_trapezoids():
                        if not part.is_box():
                            sys.exit("%s/22 shape %s is not Manhattan" % (number, shape))
                        pieces.append(part.bbox())
                else:
                    shapes.next()
                    continue
                for box in pieces:
                    boxes.write("%s %.4f %.4f %.4f %.4f\n" % (name, box.left * layout.dbu, box.bottom * layout.dbu,
                                                               box.right * layout.dbu, box.top * layout.dbu))
                count += len(pieces)
                shapes.next()
        print("%-9s %d/22 %d boxes" % (name, number, count))
        total += count
print("total %d boxes" % total)
if not total:
    sys.exit("no fill boxes on datatype 22 in " + gds)
PYTHON
    cat "$out/boxes.log"

    # extraction with and without fill
    run_job "$out/extract_filled.log" FILL_STEP=extract FILL_ODB="$odb" FILL_BOXES="$out/boxes.txt" FILL_SPEF="$out/filled.spef"
    run_job "$out/extract_bare.log" FILL_STEP=extract FILL_ODB="$odb" FILL_BOXES= FILL_SPEF="$out/bare.spef"
    wait
    for state in bare filled; do
        [ -s "$out/$state.spef" ] || fail "no SPEF $out/$state.spef, see $out/extract_$state.log"
        grep -q '^\*C_UNIT 1 PF$' "$out/$state.spef" || fail "$out/$state.spef is not in units of 1 pF"
    done
    echo "extraction $(( $(date +%s) - started )) s"

    # corner scaling
    # Sign-off's SPEF of a corner is the one extraction with its capacitance
    # unit changed: 1.12 pF at slow, 0.88 pF at fast, 1 pF at typ.
    for state in bare filled; do
        sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' "$out/$state.spef" >"$out/${state}_slow.spef" || fail "cannot scale $state.spef"
        sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' "$out/$state.spef" >"$out/${state}_fast.spef" || fail "cannot scale $state.spef"
        ln -sf "$state.spef" "$out/${state}_typ.spef"
    done

    # timing, a session for each state and corner
    for state in bare filled; do
        for corner in $corners; do
            run_job "$out/time_${state}_$corner.log" FILL_STEP=time FILL_ODB="$odb" FILL_CORNER="$corner" \
                FILL_SPEF="$out/${state}_$corner.spef" FILL_FIGURES="$out/figures_${state}_$corner.txt"
        done
    done
    wait
    for state in bare filled; do
        for corner in $corners; do
            [ -s "$out/figures_${state}_$corner.txt" ] || fail "no figures for $state at $corner, see $out/time_${state}_$corner.log"
        done
    done
    echo "$stamp" >"$out/inputs.md5"
    echo "run $(( $(date +%s) - started )) s"
fi

# figures, limits and report
awk -v setup_min="$setup_min" -v hold_min="$hold_min" -v slew_max="$slew_max" \
    -v latency_slow_max="$latency_slow_max" -v latency_fast_max="$latency_fast_max" \
    -v odb="$odb" -v gds="$gds" -v boxes="$(awk '$NF == "boxes" && $(NF - 1) > 0 {printf "%s%s %s", sep, $1, $(NF - 1); sep = ", "}' "$out/boxes.log" 2>/dev/null)" '
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$/ }
    FNR == 1 {
        if (!match(FILENAME, /figures_(bare|filled)_(slow|fast|typ)\.txt$/)) { bad = bad " " FILENAME; nextfile }
        split(substr(FILENAME, RSTART + 8), part, /[_.]/)
        state = part[1]; corner = part[2]
    }
    {
        if (NF < 2 || !number($2) || ($1 == "clock_pin_slew" && NF != 3) || ($1 == "clk_latency_mean" && NF != 3)) {
            bad = bad " " FILENAME ":" FNR; next
        }
        value[state, corner, $1] = $2
        pin[state, corner, $1] = $3
    }
    function row(label, corner, figure, limit, sense,    bare, filled, verdict, change) {
        bare = value["bare", corner, figure]; filled = value["filled", corner, figure]
        if (bare == "" || filled == "" || limit == "" || !number(limit)) {
            verdict = "FAIL (missing)"; failed++
        } else if ((sense == ">=" && (bare + 0 < limit + 0 || filled + 0 < limit + 0)) ||
                   (sense == "<=" && (bare + 0 > limit + 0 || filled + 0 > limit + 0))) {
            verdict = "FAIL"; failed++
        } else {
            verdict = "PASS"
        }
        change = (bare == "" || filled == "") ? "-" : sprintf("%+.4f", filled - bare)
        printf "%-34s %2s %-6s %9s %9s %9s  %s\n", label, sense, limit, bare, filled, change, verdict
        if (figure == "clock_pin_slew") {
            printf "  %-32s %s (without), %s (with)\n", "at", pin["bare", corner, figure], pin["filled", corner, figure]
        }
    }
    END {
        printf "database   %s\nfill       %s\n", odb, gds
        printf "boxes      %s (datatype 22)\n", boxes
        printf "           added as special wires of a floating net of type GROUND, which extraction counts as\n"
        printf "           grounded metal: an upper bound on what the floating fill adds\n"
        printf "timing     mode func, extraction and corner scaling as sign-off runs them, figures in ns\n\n"
        printf "%-34s %-9s %9s %9s %9s  %s\n", "figure", "limit", "without", "with", "change", "verdict"
        row("setup slack, slow", "slow", "setup_slack", setup_min, ">=")
        row("hold slack, slow", "slow", "hold_slack", hold_min, ">=")
        row("hold slack, fast", "fast", "hold_slack", hold_min, ">=")
        row("hold slack, typ", "typ", "hold_slack", hold_min, ">=")
        row("clk clock-pin slew, typ", "typ", "clock_pin_slew", slew_max, "<=")
        row("clk register latency mean, slow", "slow", "clk_latency_mean", latency_slow_max, "<=")
        row("clk register latency mean, fast", "fast", "clk_latency_mean", latency_fast_max, "<=")
        for (key in value) {
            split(key, part, SUBSEP)
            if (part[3] == "unannotated_drivers" && value[key] != value["bare", part[2], "unannotated_drivers"]) {
                printf "unannotated drivers differ at %s: %s without fill, %s with\n", part[2], value["bare", part[2], part[3]], value[key]
                failed++
            }
        }
        printf "clk flop clock pins in the mean: %s\n", pin["bare", "slow", "clk_latency_mean"]
        printf "drivers without parasitics (unloaded outputs), slow: %s without fill, %s with\n", \
            value["bare", "slow", "unannotated_drivers"], value["filled", "slow", "unannotated_drivers"]
        if (bad != "") { printf "unparsed:%s\n", bad; failed++ }
        print (failed ? "FILL TIMING FAIL" : "FILL TIMING PASS")
        exit (failed ? 1 : 0)
    }' "$out"/figures_{bare,filled}_{slow,fast,typ}.txt >"$out/report.txt"
status=$?
cat "$out/report.txt"
[ -s "$out/report.txt" ] || fail "no report"
exit $(( status != 0 ))
