#!/bin/bash
# First frame after power-up, four-state RTL simulation: run.sh [CASE] [OUT_DIR]
set -u
cd "$(dirname "$0")/../.."
case_dir=${1:-tests/cases/c04}
out=${2:-build/powerup}
limit=${POWERUP_TIMEOUT:-600}

verdict() {
    echo "powerup: $1"
    [ "$1" = PASS ] && exit 0
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || verdict "FAIL (no $tool on PATH)"
done
for file in cfg.hex def.hex ref.hex rec.hex; do
    [ -r "$case_dir/$file" ] || verdict "FAIL (no $case_dir/$file)"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || verdict "FAIL (design.json unreadable)"
# We use the project's behavioural model of the kit's clock gate, because
# the kit's cell file does not compile under Icarus.
models="tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/formal/clock_gate_model.v"
for file in $rtl $models tests/powerup/powerup_tb.v; do
    [ -r "$file" ] || verdict "FAIL (no $file)"
done

mkdir -p "$out"
rm -f "$out/powerup.vvp" "$out/sim.log"
echo "simulator: $(iverilog -V 2>&1 | head -n 1)"
# shellcheck disable=SC2086
iverilog -g2012 -s powerup_tb -o "$out/powerup.vvp" $models $rtl tests/powerup/powerup_tb.v \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; verdict "FAIL (compile, $out/compile.log)"; }

timeout "$limit" vvp -n "$out/powerup.vvp" +case="$case_dir" > "$out/sim.log" 2>&1
status=$?
grep -E '^(case|SHIFT|ERROR|X:|   inside:|records:|unknown outputs:|POWERUP)' "$out/sim.log"
[ $status -eq 124 ] && verdict "FAIL (time-out after $limit s, $out/sim.log)"
[ $status -eq 0 ] || verdict "FAIL (vvp exit $status, $out/sim.log)"
# a file the simulator could not read in full
grep -qE '^ERROR: [^ ]+:[0-9]+: ' "$out/sim.log" && verdict "FAIL (simulator error, $out/sim.log)"
result=$(grep -E '^POWERUP (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case "$result" in
    "POWERUP PASS") verdict PASS ;;
    "") verdict "FAIL (no verdict in $out/sim.log)" ;;
    *) verdict FAIL ;;
esac
