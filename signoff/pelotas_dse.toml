# Pelotas-DSE, base revision (8-connected labeling)
include = "signoff/pelotas_dse.limits.toml"
design = "design.json"
patience = 4

# -D flow=FOLDER judges a flow run kept in another work folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/pelotas_dse/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pelotas_dse/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pelotas_dse/base/6_final.gds"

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
