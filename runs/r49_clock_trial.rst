r49: the 1.1 tree with each macro held to its own inputs (tree stage and global route)
======================================================================================

Changed after r46/r47 (design review, cases 6 and 7): the SRAM branch no
longer delays the hubs until every macro has an advance of 1.15 ns at slow
and 0.50 ns at fast against the mean register latency. It reads hold at
every input pin of each macro, from the registers that launch into it, at
both corners on the tree stage's placement estimate, and puts a
``sg13g2_buf_8`` in front of every hub only while some macro's worst pin is
under its allowance (0.25 ns at slow, 0.12 ns at fast; specification,
Clock plan for release 1.1); FLW-0944 stops the flow after twenty rounds.
The trim in front of the leaves is gone. From the tree stage to the route
stage the flow's repair times the macro inputs with 0.17 ns of hold
uncertainty at their clock pins (0.05 ns of the SDC plus the fast
allowance). The timing ECO sets those pins back to 0.05 ns.

All runs in the scratch folder of r45 to r47, on release 1.0's placement
(``3_place.odb``), ORFS's ``do-cts`` and ``do-grt`` called directly with
``DESIGN_CONFIG=flow/config.mk``; nothing routed in detail.

Before the change: each macro's own hold on r47's tree
------------------------------------------------------

The per-macro reading was tried first on r47's tree database (three
buffers in front of each hub) from a scratch script that does what
``macro_hold_slacks`` in ``flow/sram_clock_branch.tcl`` now does (worst hold
of each macro's inputs a corner, placement estimate, the SDC's 0.05 ns), in
6 s at four threads. The nearest macros:

.. code-block:: text

   macro hold: u_rp.u_macro slow 0.674 u_rp.u_macro/A_DIN[18] fast 0.285 u_rp.u_macro/A_DIN[18]
   macro hold: u_pl.u_macro slow 0.766 u_pl.u_macro/B_DIN[7] fast 0.306 u_pl.u_macro/B_DIN[7]
   macro hold: u_cp_def.u_macro slow 0.850 u_cp_def.u_macro/B_DIN[21] fast 0.337 u_cp_def.u_macro/B_DIN[27]
   (the other ten 0.85 to 1.61 ns at slow, 0.36 to 0.59 ns at fast)

So every macro had at least 0.67 ns at slow and 0.29 ns at fast over the
SDC's uncertainty with those three buffers, against the allowance chosen
from r39 (0.25 and 0.12 ns); the scratch script is not kept, its reading
is now the branch script's.

First tree (eight threads, cores 0 to 7)
----------------------------------------

.. code-block:: text

   Clock trunk: group means at slow before balancing (ns): clk_tap_b 2.037, clk_tap_east 1.679,
     u_cg_front.u_icg 2.304, u_cg_corr.u_icg 2.255, clk_tap_a 1.962, u_cg_label.u_icg 2.068,
     u_cg_proj.u_icg 2.117, u_cg_resolve.u_icg 1.782
   Clock trunk: 15 delay cells; group means at slow (ns): ... 2.372 to 2.434
   SRAM clock branch: 0 buffers in front of each hub
   SRAM clock advance: u_pl.u_macro slow 1.057 fast 0.428 ns, hold slack slow 0.485 fast 0.182 ns   (the nearest)
   SRAM clock advance: 7 of 13 macros below the mean-based window of 1.15 ns at slow or 0.50 ns at fast
   registers clk   slow   6368 pins  min  2.412  mean  2.520  max  2.732 ns
   registers clk   fast   6368 pins  min  1.054  mean  1.102  max  1.238 ns

No macro needed the hubs delayed, yet the mean was 2.52 ns, 0.1 ns over
the group means. Two causes were read from the figures: the balance took
its target again each round, so a group landed inside the 0.08 ns
tolerance above it raised the target for the rest (2.30 ns before, 2.37 to
2.43 after); and the four SRAM routes start on the root's and the
junction's nets, whose first spans (about 500 um of Metal5 each) load the
register side there.

Second tree (eight threads, cores 0 to 7)
-----------------------------------------

The balance keeps the target of its first round; each SRAM route starts at
a ``sg13g2_buf_16`` feed buffer on the root or junction.

.. code-block:: text

   Clock trunk: 8 delay cells; group means at slow (ns): clk_tap_b 2.345, clk_tap_east 2.372,
     u_cg_front.u_icg 2.304, u_cg_corr.u_icg 2.255, clk_tap_a 2.271, u_cg_label.u_icg 2.288,
     u_cg_proj.u_icg 2.337, u_cg_resolve.u_icg 2.299
   SRAM clock branch: row 0, 1600.0 um from the root with a feed buffer and 2 repeaters
   SRAM clock branch: 1 buffers in front of each hub
   SRAM clock advance: u_pl.u_macro slow 0.932 fast 0.387 ns, hold slack slow 0.345 fast 0.127 ns   (the nearest)
   Hold uncertainty 0.17 ns at 25 macro clock pins for the flow's repair
   registers clk   slow   6368 pins  min  2.317  mean  2.426  max  2.611 ns
   registers clk   fast   6368 pins  min  1.002  mean  1.053  max  1.153 ns
   [INFO RSZ-0032] Inserted 37 hold buffers.
   worst slack max 0.05
   worst slack min 0.05

``PL``'s inputs were 0.12 ns short at fast without the one buffer in front
of each hub, which costs about 0.1 ns of register latency at slow. A probe
of the stage's SDC showed the wider uncertainty in the hold check at the
macro pins (``clock uncertainty 0.17`` on ``u_pl.u_macro/B_DIN[5]``).

Second tree at global route (``do-grt``, eight threads, cores 0 to 7, 7 min 42 s)
---------------------------------------------------------------------------------

.. code-block:: text

   Total  1575194  443922  28.18%  0 / 0 / 0          (Metal2 55.71%, Metal3 53.01%)
   [INFO RSZ-0094] Found 898 endpoints with setup violations.   (r47: 945, release 1.0's r29: 918)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max -0.08      (r47: -0.14, r29: -0.13)
   worst slack min 0.05       (r47: 0.05, r29: 0.04)
   tns max -0.54              (r47: -0.80, r29: -0.82)

``scripts/clock_cost.tcl`` on the global-route estimate (``COST_ESTIMATE=global_routing``,
1.0's workload activity):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r44, sign-off extraction)
     - r47 at global route
     - r49 at global route
     - 1.1 target (sign-off extraction)
   * - ``clk`` mean at slow / fast (ns)
     - 4.097 / 1.806
     - 2.909 / 1.292
     - 2.519 / 1.116
     - 2.5 / 1.4
   * - ``clk`` spread at slow (ns)
     - 0.548
     - 0.361
     - 0.308
     - 0.548
   * - SRAM advance at slow / fast (ns)
     - 0.698 to 0.962 / 0.270 to 0.444
     - 1.400 to 1.486 / 0.578 to 0.648
     - 0.965 to 1.376 / 0.402 to 0.599
     - each macro's own hold
   * - stages to ``clk`` registers, mean / max
     - 23.2 / 26
     - 16.0 / 17 (tree stage)
     - 13.1 / 14
     -
   * - clock power / total at typ (mW)
     - 21.911 / 61.181
     - 11.916 / 51.181
     - 11.902 / 51.160
     - 19.7 / below 61.39

Hold at the 3,107 SRAM inputs on the same estimate
(``flow/probe/sram_input_hold.tcl``; it reads the stage's SDC, so these
slacks are against the 0.17 ns uncertainty and are 0.12 ns larger against
sign-off's 0.05 ns):

.. code-block:: text

   slow  u_pl.u_macro/A_ADDR[3]   2.56  2.95  0.39 (MET)
   fast  u_pl.u_macro/A_ADDR[3]   1.22  1.27  0.05 (MET)

So at this stage the worst macro input has 0.51 ns of hold at slow and
0.17 ns at fast against sign-off's uncertainty. Release 1.0 went from
+0.16 ns at slow on its estimate to -0.117 ns at sign-off (r39); whether
this tree keeps its allowance is read on the routed layout by sign-off
(the target row for the layout before the ECO).

The stop, shown once
--------------------

The first tree's scripts with ``PELOTAS_SRAM_HOLD_ALLOWANCE='5 5'`` (an
allowance no macro can reach), in a second scratch folder on the same
placement, four threads on cores 8 to 11:

.. code-block:: text

   [ERROR FLW-0944] SRAM inputs short of their hold allowance (slow 5.00 ns, fast 5.00 ns) after 20
     buffers in front of each hub: u_ld_def.u_macro slow 3.391 ns; u_ld_def.u_macro fast 1.406 ns; ...
   Error: cts.tcl, 90 FLW-0944

Not done here: detailed routing, sign-off's extraction, and a layout
picture (nothing routed in detail); those come with the run that builds
release 1.1 from a clean checkout.
