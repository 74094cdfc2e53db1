#!/usr/bin/env bash
# One net's capacitance beside fill objects, special wires or nothing, as
# extracted by the probe and by sign-off's parasitics group
#   flow/probe/fill_extraction.sh FLOW/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb OUT
set -euo pipefail
if [ $# -ne 2 ] || [ ! -r "$1" ]; then
    echo "usage: $0 ROUTED_ODB OUT_FOLDER"
    exit 2
fi
odb=$(realpath "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/../.."

net=${PROBE_NET:-sram_clk_leaf_u_eq0_net}
results=$(dirname "$(dirname "$odb")")
mkdir -p "$out"

# three extractions, one thread each
for shapes in fill special none; do
    PROBE_ODB=$odb PROBE_NET=$net PROBE_SHAPES=$shapes PROBE_SPEF=$out/$shapes.spef PROBE_DB_OUT=$out/$shapes.odb \
        openroad -no_splash -no_init -threads 1 -exit flow/probe/fill_extraction.tcl >"$out/$shapes.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do
    wait "$job" || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "fill_extraction: an extraction failed, see $out/*.log"
    exit 1
fi

# sign-off's parasitics group on the fill objects
# signoff reads the layout and the synthesized netlist from a flow folder, so
# the probe's database goes into one of its own beside links to the rest.
variant=$out/flow/results/ihp-sg13g2/pelotas_dse
mkdir -p "$variant/fill_objects" "$variant/base"
cp "$out/fill.odb" "$variant/fill_objects/6_final.odb"
ln -sf "$(dirname "$odb")/6_final.gds" "$variant/fill_objects/6_final.gds"
ln -sf "$results/base/1_2_yosys.v" "$variant/base/1_2_yosys.v"
signoff run signoff/pelotas_dse.toml -D flow="$out/flow" -D layout=fill_objects -D gds=6_final.gds --only parasitics -j 1 \
    --out "$out/signoff" >"$out/signoff.log" 2>&1 || { echo "fill_extraction: signoff failed, see $out/signoff.log"; exit 1; }

# the net's total capacitance
net_cap() {
    local spef=$1 id
    id=$(awk -v net="$net" '/^\*NAME_MAP/ {map = 1; next} map && $2 == net {print $1; exit} /^\*PORTS/ {exit}' "$spef")
    awk -v id="$id" '/^\*C_UNIT/ {unit = $2} $1 == "*D_NET" && $2 == id {printf "%.3f", $3 * unit * 1000; found = 1; exit}
        END {if (!found) exit 1}' "$spef"
}
echo "total capacitance of $net (fF)"
for spef in "$out/fill.spef" "$out/special.spef" "$out/none.spef" "$out"/signoff/parasitics/*.spef; do
    printf "  %-40s %s\n" "${spef#$out/}" "$(net_cap "$spef" || echo unread)"
done
