# Pelotas-DSE, revision B (4-connected labeling), on the copy that eco/apply.sh builds
include = "signoff/pelotas_dse.limits.toml"
design = "$copy/design.json"
patience = 4

# -D copy=FOLDER for a copy made elsewhere under build/
[vars]
copy = "build/eco/revb"

# [files] and [frozen] come with the ECO: the revision-B synthesized netlist (synth),
# the ECO-patched routed database (odb) and its GDS (gds), and the base routed
# database as the start that [frozen] compares against.

# modes
[[mode]]
name = "func"
sdc = ["constraints/pelotas_dse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pelotas_dse.sdc"]

# macros, with the bench's models (random data on a same-address read and write)
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# coverage
[[coverage.exclude]]
module = "correlator"
text = ["(f_search > 5'd16) ? 5'd16 : f_search"]
reason = "frame_ctrl already clamps the search range to 16, so f_search never exceeds 16 and the clamping arm is unreachable"
