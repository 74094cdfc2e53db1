# Pelotas-DSE, base revision (8-connected labeling)
include = ["signoff/pelotas_dse.limits.toml", "signoff/pelotas_dse_common.toml"]
design = "design.json"
patience = 4

# -D flow=FOLDER judges a flow run kept in another work folder. The layout
# judged is the timing ECO's (make eco, flow variant eco), which repairs the
# hold misses on SRAM data inputs that sign-off's extraction shows on the
# route stage's layout (runs r29, r31); -D layout=base judges that one. Its
# GDS is the filled one (make fill); -D gds=6_final.gds names the GDS before
# fill.
[vars]
flow = "build/flow"
layout = "eco"
gds = "6_filled.gds"

[files]
synth = "$flow/results/ihp-sg13g2/pelotas_dse/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pelotas_dse/$layout/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pelotas_dse/$layout/$gds"
