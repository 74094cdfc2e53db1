r46: second trial of the 1.1 clock tree, SRAM rows on the junction
==================================================================

Changed after r45 and the review of the plan (design review, cases 4 and
5): the SRAM rows hang on the trunk's junction instead of the hubs, each
row is driven by a ``sg13g2_buf_16``, the register buffers behind the hubs
are gone (each hub drives its routes), and the register side is delayed by
``sg13g2_buf_8`` in front of the hubs rather than by delay cells, because
buffers keep more of their delay at fast, where the advance binds. Same
scratch folder, placement and thread count as r45; ``do-cts`` in 290 s or
so; nothing routed.

.. code-block:: text

   Clock trunk: group means at slow before balancing (ns): clk_tap_b 2.037, clk_tap_east 1.679,
     u_cg_front.u_icg 2.304, u_cg_corr.u_icg 2.255, clk_tap_a 1.962, u_cg_label.u_icg 2.068,
     u_cg_proj.u_icg 2.117, u_cg_resolve.u_icg 1.782
   Clock trunk: 15 delay cells; group means at slow (ns): ... 2.372 to 2.434
   SRAM clock branch: row 0, 1833.5 um from the junction with 3 repeaters
   SRAM clock branch: row 1, 1337.5 um from the junction with 2 repeaters
   SRAM clock branch: 4 buffers in front of each hub
   SRAM clock branch: 10 delay cells in front of the leaves in 1 rounds
   worst slack max 0.05
   worst slack min 0.05

``scripts/clock_cost.tcl``, flow estimate after the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r44)
     - r45
     - r46
     - 1.1 target
   * - ``clk`` mean at slow / fast (ns)
     - 4.231 / 1.878
     - 3.060 / 1.308
     - 2.870 / 1.247
     - 2.5 / 1.4
   * - ``clk`` spread at slow (ns)
     - 0.292
     - 0.367
     - 0.306
     - 0.548 (1.0 on sign-off's extraction)
   * - SRAM advance at slow / fast (ns)
     - 0.886 to 1.108 / 0.416 to 0.493
     - 1.306 to 1.426 / 0.553 to 0.613
     - 1.287 to 1.384 / 0.555 to 0.588
     - 1.15 to 1.45 / 0.50 or more
   * - stages to ``clk`` registers, mean / max
     - 23.2 / 26
     - 16.0 / 17
     - 17.0 / 18
     -
   * - clock power at typ (mW)
     - 22.190
     - 11.241
     - 11.392
     - 19.7
   * - total power at typ (mW)
     - 61.413
     - 50.264
     - 50.409
     - below 61.39

The register groups now balance at 2.37 to 2.43 ns at slow, 0.1 ns under
r45, but the SRAM side still governs: the rows stand 1,338 to 1,834 um of
route from the junction, and to give the latest macro 0.55 ns at fast
(0.50 ns and the branch's 0.05 ns margin) every hub took four more
``buf_8``, about 0.45 ns at slow. The mean at slow is 0.37 ns over target;
fast, power and spread are within theirs at this stage. What remains is
the SRAM branch's depth from the port (about 1.2 to 1.4 ns at slow to the
latest macro) against an advance that the fast bound holds near 1.3 ns at
slow. The review's further cases (a trim against each macro's own
launching registers, an allowance for routing) are not yet in the scripts.

Third trial (r47)
-----------------

Channel B's two rows are nearer the port than the junction, so they now
start at the trunk's root (1,600 and 1,559 um of route with two repeaters,
against 1,834 and 1,338 um from the junction); channel A's rows stay on the
junction. Same folder and placement, ``do-cts`` at seven threads on cores
0 to 3 and 12 to 14 (the other cores ran CI), so not thread-for-thread
comparable with r45 and r46.

.. code-block:: text

   SRAM clock branch: 3 buffers in front of each hub
   SRAM clock branch: 12 delay cells in front of the leaves in 2 rounds
   registers clk   slow   6368 pins  min  2.697  mean  2.806  max  3.013 ns
   registers clk   fast   6368 pins  min  1.175  mean  1.226  max  1.360 ns
   sram advance slow  min  1.354  max  1.435 ns over 25 pins
   sram advance fast  min  0.558  max  0.614 ns over 25 pins

``scripts/clock_cost.tcl``: spread 0.317 ns at slow, 16.0 stages on average
(17 at most), 1,346 clock buffers and 20 delay cells (26,574 um2 with the
gates), clock power 11.345 mW and total 50.362 mW at typ. The hubs took one
buffer fewer, and the mean at slow is 2.806 ns, still 0.31 ns over target
at this stage; channel A's rows now govern.

Third trial at global route
---------------------------

The third trial's tree went on through ORFS's ``do-grt`` (the route
stage's global route and repair, ``flow/post_grt.tcl``), eight threads on
cores 0 to 7, 7 min 11 s. Against release 1.0's same stage (r29's
``5_1_grt.log``):

.. code-block:: text

   Metal2 55.39%, Metal3 53.16%, Metal4 12.86%, Metal5 19.24%; Total Overflow 0
   repair_timing: 945 endpoints with setup violations, WNS -1.180 ns at the start (r29: 918, -1.100 ns)
   worst slack max -0.14      (r29: -0.13)
   worst slack min 0.05       (r29: 0.04)
   tns max -0.80              (r29: -0.82)

So the new tree leaves setup and hold at global route where 1.0's was,
with no overflow. On the global-route estimate ``scripts/clock_cost.tcl``
gives a ``clk`` mean of 2.909 ns at slow and 1.292 ns at fast, a spread of
0.361 ns, SRAM advance 1.400 to 1.486 ns at slow (three macros over the
window's 1.45 ns after the routes moved them) and 0.578 to 0.648 ns at
fast, and 11.916 mW of clock power at typ (51.181 mW in all).

Hold at the SRAM inputs on the same estimate (``flow/probe/sram_input_hold.tcl``,
3,107 input pins, every launching register as it is):

.. code-block:: text

   slow  u_rp.u_macro/A_DIN[18]   required 2.53  actual 3.33  slack 0.80 (MET)
   fast  u_pl.u_macro/B_DIN[10]   required 1.13  actual 1.46  slack 0.33 (MET)

Release 1.0's worst SRAM data input read +0.16 ns at slow on its estimate
at this stage and -0.117 ns at sign-off after routing (r39). Here the
nearest is 0.80 ns at slow and 0.33 ns at fast, so the mean-based window
asks for more advance than the real launching registers need, by roughly
0.3 ns at fast. A trim against each macro's own launching registers
(design review, case 6), with an allowance for the change after routing
(case 7), is therefore the next step toward the 2.5 ns target, because
every 0.1 ns of advance given back at fast is about 0.2 ns of register
latency at slow. Not run: detailed routing and sign-off's extraction of
this tree. No layout picture was made at global route; the scratch
database was kept only until later runs overwrote it.

Rerun after a clean-up
----------------------

The SRAM branch's own procedure for putting a cell in front of a pin was
replaced by the trunk's (``trunk_delay_before``), which does the same. The
third trial's tree stage was run again with it, at eight threads on cores
0 to 7, and gave the same figures to the picosecond:

.. code-block:: text

   SRAM clock branch: 3 buffers in front of each hub
   SRAM clock branch: 12 delay cells in front of the leaves in 2 rounds
   registers clk   slow   6368 pins  min  2.697  mean  2.806  max  3.013 ns
   registers clk   fast   6368 pins  min  1.175  mean  1.226  max  1.360 ns
   sram advance slow  min  1.354  max  1.435 ns over 25 pins
   sram advance fast  min  0.558  max  0.614 ns over 25 pins
