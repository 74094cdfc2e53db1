#!/bin/bash
# Mutant equivalence proofs and their pass check: run_proofs.sh [OUT_DIR]
# Run from anywhere; results go to OUT_DIR (default build/formal).
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/formal}
jobs=${NUM_CORES:-1}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=""

# sby task and the status it must end with
expect() {
    local file=$1 task=$2 want=$3
    local name
    name=$(basename "$file" .sby)_$task
    # sby takes the paths under [files] from where it runs
    (cd "$(dirname "$file")" && sby -f -d "$out/$name" "$(basename "$file")" "$task") > "$out/$name.log" 2>&1
    local got
    got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name.log" | tail -n 1)
    local where
    where=$(grep -m 1 -o 'failed assertion .*' "$out/$name.log")
    echo "$name: ${got:-no status} (must be $want) $where"
    [ "$got" = "$want" ] || failed="$failed $name"
}

expect tests/formal/corr_score_count.sby mutant PASS
expect tests/formal/corr_score_count.sby fault FAIL
expect tests/formal/corr_score_count.sby outputs FAIL
expect tests/formal/labeler_run_first.sby mutant PASS
expect tests/formal/labeler_run_first.sby fault FAIL
expect tests/formal/labeler_run_first.sby outputs FAIL
expect tests/formal/labeler_run_first.sby any_start FAIL

# pass check on a directed sequence: one early pass must be counted
check=$out/pass_check_tb
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module labeler_pass_check_tb \
    --Mdir "$check" -o tb tests/formal/labeler_pass_check_tb.sv tests/formal/labeler_pass_check.sv \
    > "$check.build.log" 2>&1
result=$("$check/tb" 2>&1 | grep -E '^(PASS|FAIL)')
echo "pass_check_tb: ${result:-FAIL (no verdict)}"
case "$result" in PASS*) ;; *) failed="$failed pass_check_tb" ;; esac

# pass check bound into the labeler on every bench run
bench=$out/pass_check
mkdir -p "$bench"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$bench/runs.txt"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$bench/obj" --top-module pelotas_dse_tb -o bench \
    tb/models/*.v $rtl tests/formal/clock_gate_model.v tests/formal/labeler_pass_check.sv tb/pelotas_dse_tb.sv \
    > "$bench/build.log" 2>&1 || { echo "pass_check: bench build failed ($bench/build.log)"; failed="$failed pass_check"; }

total=0
while read -r args; do
    [ -x "$bench/obj/bench" ] || break
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    timeout 300 "$bench/obj/bench" $args +period_ns="$period" > "$bench/$name.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$bench/$name.log" | tail -n 1)
    summary=$(grep -m 1 'labeler pass check: [0-9]* passes' "$bench/$name.log")
    passes=$(echo "$summary" | sed -n 's/.*: \([0-9]*\) passes, \([0-9]*\) violations/\1/p')
    violations=$(echo "$summary" | sed -n 's/.*: \([0-9]*\) passes, \([0-9]*\) violations/\2/p')
    echo "pass_check $name: ${verdict:-no verdict}, ${summary#labeler pass check: }"
    if [ "$verdict" != "BENCH PASS" ] || [ "${violations:-x}" != 0 ]; then
        failed="$failed pass_check:$name"
    fi
    total=$((total + ${passes:-0}))
done < "$bench/runs.txt"
echo "pass_check: $total passes over all runs"
[ "$total" -gt 0 ] || failed="$failed pass_check:no_passes"

if [ -n "$failed" ]; then
    echo "mutant proofs FAIL:$failed"
    exit 1
fi
echo "mutant proofs PASS"
