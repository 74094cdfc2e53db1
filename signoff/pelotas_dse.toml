# Pelotas-DSE, base revision (8-connected labeling)
include = ["signoff/pelotas_dse.limits.toml", "signoff/pelotas_dse_common.toml"]
design = "design.json"
patience = 4

# -D flow=FOLDER judges a flow run kept in another work folder, and
# -D layout=eco the layout of the timing ECO (make eco), which is not the
# signed-off layout yet (run r12)
[vars]
flow = "build/flow"
layout = "base"

[files]
synth = "$flow/results/ihp-sg13g2/pelotas_dse/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pelotas_dse/$layout/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pelotas_dse/$layout/6_final.gds"
