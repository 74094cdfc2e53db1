# Pelotas-DSE, revision B (4-connected labeling), on the copy that eco/apply.sh builds
include = ["signoff/pelotas_dse.limits.toml", "signoff/pelotas_dse_common.toml"]
design = "$copy/design.json"
patience = 4

# -D copy=FOLDER for a copy made elsewhere under build/, -D base_odb=FILE for
# the routed base database that the ECO started from (a kept run's copy, say),
# -D revb_flow=FOLDER for an ECO run kept in another work folder
[vars]
copy = "build/eco/revb"
revb_flow = "build/revb_flow"
base_odb = "build/flow/results/ihp-sg13g2/pelotas_dse/base/6_final.odb"

# revision-B synthesis, and the ECO layout of the base (make revb-eco)
[files]
synth = "$revb_flow/results/ihp-sg13g2/pelotas_dse/revb/1_2_yosys.v"
odb = "$revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb"
gds = "$revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_filled.gds"

# The ECO may add, remove and reroute logic, but never move a cell of the base,
# touch the outline, the pins or the upper power grid, or change the clock tree
# beyond the sinks it drops. The except list is the patch that
# scripts/eco_patch.py finds on the layout of this release (flow variant revb,
# objects/.../eco_revb/patch.tcl), and must be read again from the patch of
# every new base database.
[frozen]
start = "$base_odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    # the base's touch gate and the gates that fed it
    "_58929_",
    "_58928_",
    "_58925_",
    "_58923_",
    # lane_bits[15][1], read only by the diagonal term, and its enable mux
    "u_labeler.lane_bits\\[15\\]\\[1\\]$_DFFE_PN0P_",
    "_70483_",
    # bit 0 of the AHB read multiplexer, which the patch draws again, and two
    # wire buffers on its nets
    "_66389_",
    "_66388_",
    "_66387_",
    "_66386_",
    "_66385_",
    "_66384_",
    "_66383_",
    "_66382_",
    "_66381_",
    "wire8393",
    "wire8394",
]
reason = "Revision B ties diag_enable low, so the labeler's touch term keeps only its direct products. The patch replaces the base gate that formed touch (_58929_) by new cells that form the direct term, and the gates that fed it (_58928_, _58925_, _58923_) are left without loads and removed. lane_bits[15][1] then has no reader, as in the revision-B synthesis, so it and its enable mux (_70483_) are removed and its scan chain is joined around it. The flop was a sink of its clock leaf, which is the only change to the clock tree. Revision B also reads 0x0B in the revision byte of ID: the patch rectifies the input of hrdata[0] with a copy of the revision-B read multiplexer for that bit, and the nine base gates of that multiplexer and the two wire buffers on its nets that lose their loads are removed."
