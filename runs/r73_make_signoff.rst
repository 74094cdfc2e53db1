r73: release 1.3, ``make signoff`` from a clean clone, both revisions
=====================================================================

A fresh clone of ``154d00a`` with an empty ``build/`` (a link to an empty
folder), cores 0 to 7, started at 20:08 UTC and not touched while it ran:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

``154d00a`` holds the revision-B ECO's fanout split (``6e1f04e``) and the
``signoff/pending`` without the revision-B fanout row. The commits after it
change the run records, the README, the integration notes, eco/README and
the ``rec_out`` unit bench, none of which the build or sign-off reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan, placement
     - 20:17
   * - clock tree, global route
     - 20:29
   * - detailed route, fill cells, final report
     - 20:58
   * - timing ECO, its report and GDS
     - 21:12
   * - fill, base sign-off (``drc`` last, 2,656 s)
     - about 21:59
   * - base own checks
     - about 22:05
   * - revision-B synthesis, ECO, report and GDS
     - 22:29
   * - revision-B fill, sign-off (``drc`` last, 2,353 s), own checks
     - 23:24

The verdicts
------------

.. code-block:: text

   base: SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   revb: SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff PASS (both verdicts SIGNOFF PASS, own checks PASS)

Base
----

Every figure of the base's ``report.json`` equals r69's, except
``rtl_simulation_s`` (37.6 s against 48.5 s): setup +0.314 ns, hold +0.240
/ +0.140 / +0.066 ns, 42,665 logic cells, 90,191 synthesis cells,
888,140 um2 of cells, 49.49 mW, IR drop 0.304%, clock-pin slew 109.9 ps,
port skew 0.225 ns. The report items and figures behind the README's targets table, from
the base's ``report.json``:

.. code-block:: text

   ir drop/VSS | 0.28217 % (at most 3), 3.39 mV at sram_clk_row0 (710.64, 275.55)
   ir drop/VDD | 0.30433 % (at most 3), 3.65 mV at sram_clk_row0 (710.64, 272.667)
   port_skew/func/slow_1p08V_125C/hclk | 0.018016 ns (at most 0.5), u_cdc.u_cfg.s_quiet[4]$_DFFE_PN0P_/CLK at 0.5766, mean 0.5946; 0 of 189 port registers over
   port_skew/func/slow_1p08V_125C/clk | 0.2251 ns (at most 0.5), u_frame_ctrl.row[10]$_DFFE_PN0P_/CLK at 2.485, mean 2.26; 0 of 220 port registers over
   mutants all | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines | 99.945 % (at least 90), 1822 of 1823 covered
   coverage branches | 99.551 % (at least 90), 886 of 890 covered
   bench_frame_cycles 1084201, bench_wide_frame_cycles 69617 (revision B 69619)
   clock_slew_ps 109.9, router_violations 0, drc_violations 0

The timing ECO made the same repairs as r69's (6
buffers made ``buf_4``, 2 macro-pin buffers, 71 hold buffers, 166 nets
routed again with 0 violations). The own checks (scan shift, reset
simulation, floorplan targets with 56.63% utilization, fill density, fill
timing) all pass; fill timing:

.. code-block:: text

   setup slack, slow                  >= 0         0.3141    0.1603   -0.1538  PASS
   hold slack, slow                   >= 0         0.2404    0.2433   +0.0029  PASS
   hold slack, fast                   >= 0         0.0659    0.0653   -0.0006  PASS
   hold slack, typ                    >= 0         0.1403    0.1392   -0.0011  PASS
   clk clock-pin slew, typ            <= 0.150     0.1099    0.1072   -0.0027  PASS
   clk register latency mean, slow    <= 2.5       2.2595    2.3091   +0.0496  PASS
   clk register latency mean, fast    <= 1.4       0.9848    1.0037   +0.0189  PASS
   FILL TIMING PASS

Revision B
----------

The patch finder found r69's patch (270 endpoints differ; rectified at the
nets of ``_114023_`` with 59 new cells and ``_102450_`` with 3; 16 cells
removed; 0 endpoints differ on 65,536 fresh patterns), and the ECO split the
three nets of r72:

.. code-block:: text

   ECO: net7531 had 9 loads; revb_eco_fanout_0 takes 2 of them
   ECO: net7532 had 9 loads; revb_eco_fanout_1 takes 2 of them
   ECO: net9269 had 10 loads; revb_eco_fanout_2 takes 3 of them
   ECO: 3 nets over the fanout limit of 8 split, 7 loads moved

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        42 of 42 items passed, 234 s
   PASS  frozen       11 of 11 items passed, 285 s
   PASS  lvs          12 of 12 items passed, 920 s
   PASS  gatesim      24 of 24 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 2353 s
   SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.314 ns (0.314493), hold +0.240 / +0.140 / +0.066 ns,
65 cells added and 16 removed, 209 nets routed again, 49.49 mW, 0 router
and 0 DRC violations. The own
checks: 82 standard cells changed (66 added with the antenna diode, 16
removed; budget 300), scan shift through the nine chains, TopVia1 to
TopMetal2 with their fill as the base's, and fill timing (setup +0.1606 ns,
hold at fast +0.0653 ns with the fill), all PASS.

The split's guard was seen to stop the ECO once, afterwards, in a scratch
script made of ``flow/eco_revb.tcl``'s lines from the patch to the split,
run on this build's base database and patch (core 14), with the limit set
to 4 in place of 8; with 8 the same script gives the three splits above:

.. code-block:: text

   Error: t3.tcl, 244 ECO: net net7531 has 9 loads, over the limit of 4, and is not split here

r72 ran the same ECO on r69's build and differs slightly: 206 nets routed
again against 209 here, setup +0.3148 against +0.3145 ns, hold at fast
0.065890 against 0.065892 ns. The patch and the split are the same; the
cause of the routing difference was not traced.

Hand-off views
--------------

``make handoff HANDOFF_REV=base HANDOFF_JOBS=4`` and ``make check-views
HANDOFF_REV=base`` (cores 8 to 11, while revision B ran), then ``make
handoff HANDOFF_ODB=<revision B's 6_final.odb> HANDOFF_REV=revb
HANDOFF_JOBS=7`` and ``make check-views HANDOFF_REV=revb`` (cores 8 to 14),
each against its own sign-off run of r73:

.. code-block:: text

   check-views PASS        (base)
   check-views PASS        (revb)

Each timing view is written in an OpenROAD session of its own, one mode
and corner each (``flow/handoff.mk``). The views were not compared arc by
arc with release 1.2's, which this machine does not hold.

The layout is r69's; its pictures are ``r69_filled_layout.png`` and
``r69_sram_edge.png``. ``r73_revb_eco.png`` shows the metal around most of
revision B's new cells (Metal1 to Metal3 with their fill, x 1700 to 1790 um,
y 20 to 110 um, where 62 of the 65 new cells stand).

.. image:: r73_revb_eco.png
   :width: 480
