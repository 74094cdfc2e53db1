#!/usr/bin/env bash
# Prints modification time (ns), SHA-256 and path of the signed-off layouts and
# databases, to compare before and after make runs that must not rewrite them:
# tests/no_rewrite/snapshot.sh > before; make ...; tests/no_rewrite/snapshot.sh | diff before -
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/../.."
results=build/flow/results/ihp-sg13g2/pelotas_dse
revb=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb
for file in $results/base/6_1_merged.gds $results/base/6_final.gds $results/base/6_final.odb \
            $results/eco/6_1_merged.gds $results/eco/6_final.gds $results/eco/6_final.odb \
            $revb/1_2_yosys.v $revb/6_1_merged.gds $revb/6_final.gds $revb/6_final.odb; do
    if [ -e "$file" ]; then
        printf '%s %s %s\n' "$(stat -c %.9Y "$file")" "$(sha256sum < "$file" | cut -c1-16)" "$file"
    else
        echo "missing $file"
    fi
done
