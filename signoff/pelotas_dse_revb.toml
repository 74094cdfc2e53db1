# Pelotas-DSE, revision B (4-connected labeling), on the copy that eco/apply.sh builds
include = ["signoff/pelotas_dse.limits.toml", "signoff/pelotas_dse_common.toml"]
design = "$copy/design.json"
patience = 4

# -D copy=FOLDER for a copy made elsewhere under build/
[vars]
copy = "build/eco/revb"

# [files] and [frozen] come with the ECO: the revision-B synthesized netlist (synth),
# the ECO-patched routed database (odb) and its GDS (gds), and the base routed
# database as the start that [frozen] compares against.
