# Pelotas-DSE, settings shared by both revisions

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

# scan, added by the layout flow
# test_mode is left free, because the RTL has the same reset bypass.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "After synthesis the flow swaps every flop for a scan flop, drives all SCE pins from scan_en and stitches nine chains from scan_in to scan_out, which the RTL leaves unread and tied low. With scan_en low every scan mux passes D."

# handshake lines
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_cfg.s_req", "u_cdc.u_cfg.r_ack"]
reason = "Request and acknowledge of the configuration handshake. Each is a flop that holds its level until the far side answers, and each enters a two-flop synchronizer with no reset (u_req_sync on clk, u_ack_sync on hclk)."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_status.s_req", "u_cdc.u_status.r_ack"]
reason = "Request and acknowledge of the status handshake. Each is a flop that holds its level until the far side answers, and each enters a two-flop synchronizer with no reset (u_req_sync on hclk, u_ack_sync on clk)."

# busy level
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.busy"]
reason = "busy is a frame_ctrl flop that rises at the first beat of a frame and falls at its end. STATUS reads it as a level through u_busy_sync, two hclk flops reset by hresetn."

# held words
[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_cfg.s_hold"]
to = ["u_cdc.u_cfg.r_data"]
reason = "The configuration word loads on hclk only while the request and the synchronized acknowledge are both low, and stays still until two hclk cycles after the request falls. r_data loads on r_take, which comes from u_req_sync, the clk synchronizer of that request."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_status.s_hold"]
to = ["u_cdc.u_status.r_data"]
reason = "The status word (event flags, shift and frame results) loads on clk only while the request and the synchronized acknowledge are both low, and stays still until twelve clk cycles after the request falls. r_data loads on r_take, which comes from u_req_sync, the hclk synchronizer of that request."

# pixel reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_reset_sync.u_sync.stage1", "u_cdc.u_reset_sync.u_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync. With test_mode low only its two flops see the raw reset, and every other clk flop is reset by their output."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so the rst_n port resets every clk flop directly and is under the tester's control."

# structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "The AHB-Lite slave has no wait states and always answers OKAY, so hreadyout is tied high and hresp low."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "A transfer is taken when htrans[1] is high (NONSEQ or SEQ). Bit 0 only tells IDLE from BUSY, and the slave takes neither."

# coverage
[[coverage.exclude]]
module = "correlator"
text = ["(f_search > 5'd16) ? 5'd16 : f_search"]
reason = "frame_ctrl already clamps the search range to 16, so f_search never exceeds 16 and the clamping arm is unreachable"

# supply feeds
# The chip's grid can join this block only at the two ends of its TopMetal2
# straps (75.6 um pitch, the platform's), on the west and east edges, so every
# strap is fed there and nowhere else. Fed along their whole length, as the
# block pins alone would give, the straps hide the drop across the block.
[power]
sources.VDD = [
    ["TopMetal2", 1.1, 62.74], ["TopMetal2", 2261.14, 62.74],
    ["TopMetal2", 1.1, 138.34], ["TopMetal2", 2261.14, 138.34],
    ["TopMetal2", 1.1, 213.94], ["TopMetal2", 2261.14, 213.94],
    ["TopMetal2", 1.1, 289.54], ["TopMetal2", 2261.14, 289.54],
    ["TopMetal2", 1.1, 365.14], ["TopMetal2", 2261.14, 365.14],
    ["TopMetal2", 1.1, 440.74], ["TopMetal2", 2261.14, 440.74],
    ["TopMetal2", 1.1, 516.34], ["TopMetal2", 2261.14, 516.34],
    ["TopMetal2", 1.1, 591.94], ["TopMetal2", 2261.14, 591.94],
    ["TopMetal2", 1.1, 667.54], ["TopMetal2", 2261.14, 667.54],
    ["TopMetal2", 1.1, 743.14], ["TopMetal2", 2261.14, 743.14],
    ["TopMetal2", 1.1, 818.74], ["TopMetal2", 2261.14, 818.74],
    ["TopMetal2", 1.1, 894.34], ["TopMetal2", 2261.14, 894.34],
    ["TopMetal2", 1.1, 969.94], ["TopMetal2", 2261.14, 969.94],
    ["TopMetal2", 1.1, 1045.54], ["TopMetal2", 2261.14, 1045.54],
    ["TopMetal2", 1.1, 1121.14], ["TopMetal2", 2261.14, 1121.14],
    ["TopMetal2", 1.1, 1196.74], ["TopMetal2", 2261.14, 1196.74],
    ["TopMetal2", 1.1, 1272.34], ["TopMetal2", 2261.14, 1272.34],
    ["TopMetal2", 1.1, 1347.94], ["TopMetal2", 2261.14, 1347.94],
    ["TopMetal2", 1.1, 1423.54], ["TopMetal2", 2261.14, 1423.54],
]
sources.VSS = [
    ["TopMetal2", 1.1, 24.94], ["TopMetal2", 2261.14, 24.94],
    ["TopMetal2", 1.1, 100.54], ["TopMetal2", 2261.14, 100.54],
    ["TopMetal2", 1.1, 176.14], ["TopMetal2", 2261.14, 176.14],
    ["TopMetal2", 1.1, 251.74], ["TopMetal2", 2261.14, 251.74],
    ["TopMetal2", 1.1, 327.34], ["TopMetal2", 2261.14, 327.34],
    ["TopMetal2", 1.1, 402.94], ["TopMetal2", 2261.14, 402.94],
    ["TopMetal2", 1.1, 478.54], ["TopMetal2", 2261.14, 478.54],
    ["TopMetal2", 1.1, 554.14], ["TopMetal2", 2261.14, 554.14],
    ["TopMetal2", 1.1, 629.74], ["TopMetal2", 2261.14, 629.74],
    ["TopMetal2", 1.1, 705.34], ["TopMetal2", 2261.14, 705.34],
    ["TopMetal2", 1.1, 780.94], ["TopMetal2", 2261.14, 780.94],
    ["TopMetal2", 1.1, 856.54], ["TopMetal2", 2261.14, 856.54],
    ["TopMetal2", 1.1, 932.14], ["TopMetal2", 2261.14, 932.14],
    ["TopMetal2", 1.1, 1007.74], ["TopMetal2", 2261.14, 1007.74],
    ["TopMetal2", 1.1, 1083.34], ["TopMetal2", 2261.14, 1083.34],
    ["TopMetal2", 1.1, 1158.94], ["TopMetal2", 2261.14, 1158.94],
    ["TopMetal2", 1.1, 1234.54], ["TopMetal2", 2261.14, 1234.54],
    ["TopMetal2", 1.1, 1310.14], ["TopMetal2", 2261.14, 1310.14],
    ["TopMetal2", 1.1, 1385.74], ["TopMetal2", 2261.14, 1385.74],
    ["TopMetal2", 1.1, 1461.34], ["TopMetal2", 2261.14, 1461.34],
]
