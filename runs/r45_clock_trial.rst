r45: first trial of the 1.1 clock tree, after the tree
======================================================

The clock plan for release 1.1 (specification) was tried after the tree
only, on release 1.0's placed database: ORFS's ``do-cts`` in a scratch work
folder holding r29's flow results up to placement, at eight threads on cores
0 to 7, with ``flow/clock_trunk.tcl``, ``flow/sram_clock_branch.tcl`` and
``flow/config.mk`` as committed in ``f62d733``. Nothing was routed. The
stage took 291 s.

Two earlier tries of the same stage stopped or were stopped:

- The first built the tree and then stopped in the SRAM branch with
  FLW-0944: six macros stood 1.458 to 1.504 ns ahead at slow, above the
  window's 1.45 ns, and the next delay cell (``dlygate4sd1``, about 0.25 ns
  at slow and 0.13 ns at fast) would have taken them under 0.50 ns at fast.
  The trim got ``buf_2`` as a finer step. This was also the first time the
  window check was seen to stop a run.
- The second showed the group balancing overshoot: before balancing the
  eight group means lay between 1.776 and 2.401 ns at slow, after it
  between 3.430 and 3.614 ns, with 51 delay cells. A group that was 0.1 ns
  early took a whole ``dlygate4sd1``, became the latest, and the others
  chased it each round. It was stopped, and the balance now puts in a cell
  only where the group lands within the 0.08 ns tolerance above the target.
  The same rule is missing from release 1.0's script, whose 57 trunk delay
  cells (r29's tree log) may carry the same overshoot; that was not traced.

The tools' own lines of the two tries (the first try's balance had the same
overshoot, its pre-balance means were not printed yet):

.. code-block:: text

   first try
   Clock trunk: 51 delay cells; group means at slow (ns): clk_tap_b 3.430, clk_tap_east 3.461,
     u_cg_front.u_icg 3.614, u_cg_corr.u_icg 3.600, clk_tap_a 3.536, u_cg_label.u_icg 3.578,
     u_cg_proj.u_icg 3.612, u_cg_resolve.u_icg 3.498
   [ERROR FLW-0944] SRAM clock advance outside its window (slow 1.15 to 1.45 ns, fast from 0.50 ns):
     u_ld_def.u_macro slow 1.473 fast 0.605; u_ld_ref.u_macro slow 1.458 fast 0.592;
     u_rp.u_macro slow 1.461 fast 0.593; u_ds1.u_macro slow 1.499 fast 0.613;
     u_eq2.u_macro slow 1.504 fast 0.622; u_eq3.u_macro slow 1.460 fast 0.601
   second try (stopped after the tree)
   Clock trunk: group means at slow before balancing (ns): clk_tap_b 2.134, clk_tap_east 1.776,
     u_cg_front.u_icg 2.401, ... u_cg_resolve.u_icg 1.879
   Clock trunk: 51 delay cells; group means at slow (ns): ... 3.430 to 3.614

Third try:

.. code-block:: text

   Clock trunk: group means at slow before balancing (ns): clk_tap_b 2.134, clk_tap_east 1.776,
     u_cg_front.u_icg 2.401, u_cg_corr.u_icg 2.352, clk_tap_a 2.058, u_cg_label.u_icg 2.165,
     u_cg_proj.u_icg 2.214, u_cg_resolve.u_icg 1.879
   Clock trunk: 15 delay cells; group means at slow (ns): clk_tap_b 2.489, clk_tap_east 2.469,
     u_cg_front.u_icg 2.516, u_cg_corr.u_icg 2.470, clk_tap_a 2.510, u_cg_label.u_icg 2.482,
     u_cg_proj.u_icg 2.530, u_cg_resolve.u_icg 2.510
   SRAM clock branch: 2 delay cells in front of each register buffer
   SRAM clock branch: 13 delay cells in front of the leaves in 1 rounds
   worst slack max 0.05
   worst slack min 0.05

``scripts/clock_cost.tcl`` on the result, flow estimate after the tree,
against release 1.0 at the same stage (r44):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r44)
     - r45
     - 1.1 target
   * - ``clk`` register latency mean at slow (ns)
     - 4.231
     - 3.060
     - 2.5 or less
   * - ``clk`` register latency mean at fast (ns)
     - 1.878
     - 1.308
     - 1.4 or less
   * - ``clk`` spread at slow (ns)
     - 0.292
     - 0.367
     - no wider than 1.0's
   * - SRAM advance at slow / fast (ns)
     - 0.886 to 1.108 / 0.416 to 0.493
     - 1.306 to 1.426 / 0.553 to 0.613
     - 1.15 to 1.45 / 0.50 or more
   * - stages to ``clk`` registers, mean / max
     - 23.2 / 26
     - 16.0 / 17
     -
   * - clock buffers, delay cells (area um2)
     - 1,563 and 105 (72,179 with gates)
     - 1,340 and 25 (26,410 with gates)
     -
   * - clock network power at typ (mW)
     - 22.190
     - 11.241
     - 19.7 or less (on sign-off's extraction)
   * - total power at typ (mW)
     - 61.413
     - 50.264
     - below 1.0's

The leaves are now ``sg13g2_buf_4`` (1,026 of them), which halves the clock
power. The mean latency at slow misses its target by 0.56 ns. The SRAM side
governs: after the register groups were balanced at about 2.5 ns, the
latest macro was still short of its advance, so every region's register
buffer got two more delay cells. The trim then left the macros at 1.31 to
1.43 ns at slow, 0.16 ns above the slow minimum, while the fast corner sat
at 0.55 to 0.61 ns against its 0.50 ns minimum and 0.05 ns of margin: the
fast bound is the one that binds, because delay cells lose more than
buffers from slow to fast. The SRAM branch below the hubs (a route of one
or two repeaters, a ``buf_8`` for a row of up to 2,141 um and a ``buf_4``
leaf) is deeper than the 0.5 ns at slow that the plan assumed, and the
latest register group reached 2.4 ns from the port before balancing, where
the plan counted 0.6 ns to the hub and 1.5 ns below it.

Not done: routing, the hold check on the SRAM inputs after routing, and any
run on sign-off's extraction. No layout picture was made, since nothing was
routed, and the scratch databases of the three tries were overwritten by
the later trials. The causes and the changes they call for are
in the design review's table for this plan.
