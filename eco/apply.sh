#!/usr/bin/env bash
# Builds the revision-B copy of the project: eco/apply.sh [FOLDER under build/, default build/eco/revb]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
target=${1:-build/eco/revb}

# copy location, relative to the project root
relative=$(realpath -s --relative-to="$root" "$target")
case "$relative" in
    build/?*) ;;
    *) echo "apply.sh: $target is not a folder under build/" >&2; exit 1 ;;
esac

# fresh copy of the sources, bench, model and cases
rm -rf "$relative"
mkdir -p "$relative"
tar -c --exclude=__pycache__ rtl tb model tests design.json constraints | tar -x -C "$relative"

# revision-B patch
(cd "$relative" && patch -p1 --batch --forward --quiet < "$root/eco/revb.patch")

# Rewrite the copy's design.json to name its own files. signoff resolves these
# paths from the project root and runs the bench there, so the bench also gets
# CASE_ROOT to read the copy's cases instead of tests/cases.
python3 - "$relative" <<'EOF'
import json
import sys

copy = sys.argv[1]
path = copy + "/design.json"
with open(path) as handle:
    design = json.load(handle)


def moved(names):
    return [copy + "/" + name for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = copy + "/" + design["model"]
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["defines"] = ['CASE_ROOT="%s/tests/cases"' % copy]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF

# 4-connected expected records
(
    cd "$relative"
    export PYTHONDONTWRITEBYTECODE=1
    python3 model/gen_cases.py --connectivity 4
    python3 model/gen_bench_cases.py --connectivity 4
)
echo "revision B ready in $relative"
