r29: global-placement padding; routed to GDS in 49 minutes
=========================================================

The whole flow from synthesis at commit ``062a489`` on r27's work folder
(every stage redone, since ``flow/config.mk`` changed), ``make final
NUM_CORES=8``, seed 17. Against r27: one site of padding on each side of
every cell in global placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``),
and repair_design in every pre-route round. All stages took 2,926 s.

Clock tree
----------

.. code-block:: text

   Longest move to a leaf driver: 161.8 um (u_ld_def.a_rdata\[10\]$_DFF_P_)
   registers hclk  slow    314 pins  min  1.051  mean  1.066  max  1.114 ns
   registers hclk  fast    314 pins  min  0.455  mean  0.462  max  0.484 ns
   registers clk   slow   6368 pins  min  4.099  mean  4.231  max  4.391 ns
   registers clk   fast   6368 pins  min  1.816  mean  1.878  max  1.986 ns
   sram u_cp_def.u_macro/A_CLK   slow  3.247 (advance  0.984)  fast  1.418 (advance  0.460)
   sram advance slow  min  0.886  max  1.108 ns over 25 pins
   sram advance fast  min  0.416  max  0.493 ns over 25 pins

(``4_cts_clock.rpt``, ``flow/clock_report.tcl``, placement estimates after
the post-tree repair.)

Route stage and pre-route rounds
--------------------------------

.. code-block:: text

   route stage: 86 buffers (slew, capacitance), 238 buffers and 334 resized (setup),
                92 hold buffers, 78 + 7 diodes; usage 28.70%, no overflow
   worst slack max -0.13 / min 0.04, tns max -0.82       (end of the route stage)
   pre-route round 1: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns
   pre-route round 2: setup 0.052 ns, TNS 0.00 ns, hold 0.050 ns
   pre-route round 3: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns
   [INFO GRT-0015] Inserted 7 diodes.
   pre-route round final: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns

These figures equal the four-thread probe r28c's (``r27_route.rst``).

Detailed routing
----------------

.. code-block:: text

   iteration 0: 13,686   1: 3,016   2: 2,577   3: 56   4: 0
   antenna repair, then   0: 172   1: 44   2: 38   3: 0
   Elapsed time: 23:02.19 (detailed_route stage, eight threads)

.. image:: r29_routed_layout.png
   :width: 640

r27, the same flow without the padding, had 857 markers left after eleven
iterations and 2 h 37 min.

Sign-off, timing and layout groups
----------------------------------

``signoff run signoff/pelotas_dse.toml --only timing,placement,routing,antenna
-j 8 --out build/signoff/r29_timing`` (about 3 minutes), with r23's pending
rows still in place:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row pelotas_dse:electrical: remove the row
   OPEN  slack        36 of 42 items passed
         fail hold/func/slow_1p08V_125C: -0.11652 ns (at least 0), u_projection.rp_din[21]$_DFF_PN0_/Q to u_rp.u_macro/A_DIN[21]; 24 of 13921 endpoints miss, by 0.8633 ns in all
         fail hold/func/typ_1p20V_25C: -0.067325 ns, the same path; 20 endpoints
         fail hold/func/fast_1p32V_m40C: -0.038271 ns, the same path; 22 endpoints
         (the same in mode shift)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row pelotas_dse:clocks: remove the row
   figures: setup_slack_ns=0.38996 hold_slack_ns=-0.11655 timed_endpoints=31541

Setup is met at every corner (+0.390 ns at slow), and slew, capacitance,
fanout and the clocks pass; the electrical and clocks items fail only
because r23's pending rows no longer match a miss. What is left is hold on
SRAM data inputs. The worst is ``u_rp.u_macro/A_DIN[21]``: the SRAM's
Liberty hold time at slow is 0.982 ns; its clock arrives at 3.292 ns and the
launching register's at 3.746 ns, and the 0.462 ns from that register's
clock to the pin (clock-to-output, a ``nand2_1``, an ``inv_1``) leaves the
data 0.117 ns short once uncertainty is counted. The
flow's hold repair read these paths as met on its estimates; they are what
the timing ECO on sign-off's extraction is for (r31).
