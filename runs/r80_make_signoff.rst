r80: the build with the SRAM antenna diodes, not signed off
===========================================================

A fresh clone of ``e5bc2fe`` with an empty ``build/`` (a link to an empty
folder), cores 0 to 11, from 18:12 UTC:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

The same command ran three times in that clone. The first run built the
flow from synthesis to the final report and the timing ECO. The timing ECO
then left SRAM inputs without a diffusion in reach, and the run was stopped
during fill. ``aa80148`` and then ``852fc64`` mended the ECO's diode step,
each was pulled into the clone, and the command was started again. Each
time the content stamps kept synthesis to the final report (``current,
nothing to do``) and redid the ECO and everything after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan, placement (3,132 diodes fixed before global placement)
     - 18:22
   * - clock tree (18:27), global route (308 diodes added in two rounds)
     - 18:37
   * - pre-route rounds (20 diodes added, 18:41), detailed route, final report
     - 19:12
   * - timing ECO, first run (``5ae304d``'s step: 3 diodes added, 4 SRAM inputs left without a diffusion in reach, FLW-0962)
     - 19:35, stopped in fill
   * - timing ECO, second run (``aa80148``: diodes added after legalisation; 7 added, 3 left to ``detailed_placement``, 3 inputs of ``u_pl`` left without, FLW-0962)
     - 19:52, stopped in its GDS step
   * - timing ECO, third run (``852fc64``: 7 fixed diodes moved onto the new nets, 0 added, 0 points left), then fill
     - 20:07, fill 20:11
   * - fill, base sign-off (``drc`` last, 2,439 s), strict antenna check beside it (798 s), own checks
     - about 21:02

The diode steps
---------------

.. code-block:: text

   macro diodes: 3132 fixed in front of SRAM inputs, 3 of them beyond reach
   macro diodes: 305 added, 21 at SRAM inputs, 284 at gates that SRAMs drive, 55 of them fixed over movable cells, 0 left to detailed_placement
   macro diodes: 3416 points, 3 without a diffusion in reach
   macro diodes: 3 added, 2 at SRAM inputs, 1 at gates that SRAMs drive, 2 of them fixed over movable cells, 0 left to detailed_placement
   macro diodes: 3416 points, 0 without a diffusion in reach
   macro diodes: 20 added, 0 at SRAM inputs, 20 at gates that SRAMs drive, 1 of them fixed over movable cells, 0 left to detailed_placement
   ECO: macro_diode_2792 moved from pl_a_addr\[0\] to net13872 (u_pl.u_macro/A_ADDR[0], 44.0 um)
   ...  (six more, all at u_pl, 44.3 to 47.2 um from their pins)
   ECO: 7 diodes moved to SRAM input nets, 0 added
   macro diodes: 3416 points, 0 without a diffusion in reach

Before ``852fc64`` was pulled in, its step was run once on the second
ECO run's placed database (``eco/6_0_eco_placed.odb``, written before
routing), in a scratch session, nothing written back:

.. code-block:: text

   ECO: macro_diode_2806 moved from pl_b_addr\[3\] to net13862 (u_pl.u_macro/B_ADDR[3], 47.2 um)
   ECO: macro_diode_2818 moved from pl_b_addr\[6\] to net13868 (u_pl.u_macro/B_ADDR[6], 45.5 um)
   ECO: macro_diode_2826 moved from pl_b_addr\[8\] to net13874 (u_pl.u_macro/B_ADDR[8], 45.8 um)
   ECO: 3 diodes moved to SRAM input nets, 0 added
   macro diodes: 3416 points, 0 without a diffusion in reach

In the third run the step comes before any new diode, so it moved all
seven inputs' diodes there and added none.

Legalising the first round of diodes fixed over movable cells moved a cell
by up to 64.3 um, after the clock tree; the route stage's repair followed.

Base verdict
------------

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 106 s
           fail setup/func/slow_1p08V_125C: -0.13406 ns (at least 0), s_ref_tvalid to u_frame_ctrl.def_ready$_DFF_PN0_/D; 3 of 13969 endpoints miss, by 0.3006 ns in all [open: tool: sign-off extracts the database and reads no fill, ...]
   PASS  drc          3 of 3 items passed, 2439 s
   SIGNOFF OPEN pelotas_dse (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   base: SIGNOFF OPEN, items of signoff/pending fail: not signed off
   signoff-base FAIL: own-checks open

The setup miss is the design's, not the fill's: the ``tool:`` row names
the item because sign-off reads no fill, but this path misses on the
layout before fill. The path runs from the ``s_ref_tvalid`` port (3.7 ns
input delay) to ``u_frame_ctrl.def_ready``. An ``and4_2`` and an
``a22oi_1`` drive 83 fF and 71 fF there (0.73 and 0.82 ns, 0.94 ns slew at
the second). On sign-off's extraction of the routed base, before the ECO,
it read -0.03 ns. After the ECO it read -0.134 ns, with the same cells and
0.10 ns later at the endpoint. In the ECO's setup repair, rebuffering
failed 173 times (RSZ-0075, ``makeBufferedNet failed``), this path's
drivers ``_099989_``, ``wire8050`` and ``wire9243`` among them; 1.3's ECO
(r78's build) failed twice. The repair resized 2 cells and stopped
(RSZ-0062). r85 tried a second repair on the ECO's layout and could not
run it. The cause was not traced.

Figures from the base's ``report.json``:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns -0.134055   (typ +1.550, fast +2.512; shift +5.720 at slow)
   hold_slack_func_{slow,typ,fast}_ns  0.210917 / 0.135306 / 0.068874
   clock_slew_ps 112.325, clock_latency_ns 2.254, port_skew_ns 0.1807
   power_mw 51.226 (clock 11.635, macro 20.235), ir_drop_pct 0.32575
   logic_cells 42665, synth_cells 90191, placed_cells 61789, cell_area_um2 917489.46 (r73: 888140)
   router_violations 0, drc_violations 0; antenna, routing, lvs, gatesim, ir PASS

The own checks: scan shift through the nine chains PASS, reset simulation
PASS, floorplan targets PASS (56.64% starting utilization),
``check-macro-diodes`` PASS (3,460 diodes), fill density PASS, fill
timing FAIL (setup -0.1341 ns without the fill, -0.2008 ns with it; hold
at fast +0.0681 ns, clock-pin slew 113.5 ps and the latencies pass). The
strict antenna check, beside sign-off:

.. code-block:: text

   antenna-strict: klayout exit 0 after 798 s, 4 threads
   antenna-report: 8 markers on 2 gates
     Ant.b_Metal4     2
     Ant.b_Metal5     2
     Ant.b_TopMetal1  2
     Ant.b_TopMetal2  2
   gates over 220 or another rule, failing: 0
   gates over 200 and at most 220, standing: 2
     cell pelotas_dse at (1801.845, 231.540) in u_ahb_regs.labels_used\[5\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1): ratio 200.1 from Metal4 up (bar 200)
     cell pelotas_dse at (1802.730, 233.140) in u_ahb_regs.labels_used\[5\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1): ratio 200.1 from Metal4 up (bar 200)
   ANTENNA STRICT PASS

No SRAM gate is over the bar any more. The one standing net is an input
of a flop of the register block, far from the SRAMs, at 200.1: a standard
cell's net that ``check_antennas`` passes and the strict copy, which
counts its driver only from Metal4 up, puts 0.1 over the bar.

Revision B
----------

The patch finder found the patch on the new base netlist (270 endpoints
differ on 65,536 patterns; rectified at the nets of ``_114023_`` with 59
new cells and of ``_102450_`` with 4; 0 endpoints differ on fresh
patterns). The ECO added 63 cells, removed 17 and split three nets for
the fanout limit:

.. code-block:: text

   ECO: u_ahb_regs.wr_index\[1\] had 9 loads; revb_eco_fanout_0 takes 2 of them
   ECO: net11845 had 14 loads; revb_eco_fanout_1 takes 7 of them
   ECO: net9355 had 9 loads; revb_eco_fanout_2 takes 2 of them
   ECO: 0 diodes moved to SRAM input nets, 0 added
   macro diodes: 3416 points, 0 without a diffusion in reach
   ECO: 130 nets to route again

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 179 s
   PASS  frozen       11 of 11 items passed, 288 s
   PASS  electrical   19 of 19 items passed, 293 s
   OPEN  slack        41 of 42 items passed, 297 s
           fail setup/func/slow_1p08V_125C: -0.13314 ns (at least 0), s_ref_tvalid to u_frame_ctrl.def_ready$_DFF_PN0_/D; 3 of 13967 endpoints miss, by 0.2979 ns in all [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 2572 s
   SIGNOFF OPEN pelotas_dse_revb (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Revision B misses on the base's path, since it keeps the base's cells
there: setup -0.133 ns at slow, hold +0.211 / +0.135 / +0.068 ns,
51.22 mW, 917,816 um2 of cells, 0 router and 0 DRC violations. Its own
checks: 83 standard cells changed (66 added, 17 removed; budget 300),
scan shift through the nine chains, TopVia1 to TopMetal2 with their fill
as the base's, fill density, ``check-macro-diodes`` (3,460 diodes) and
the strict antenna check (933 s; the same one flop input at 200.1
standing, nothing failing) pass. Fill timing fails on the same path (setup
-0.1331 ns without the fill, -0.1993 ns with it).

The command's last lines:

.. code-block:: text

   build/signoff/full.log: SIGNOFF OPEN pelotas_dse (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   build/signoff/revb_full.log: SIGNOFF OPEN pelotas_dse_revb (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
   make signoff FAIL: base revb (not signed off)

``runs/signoff.csv`` is as this run's ``--record`` wrote it, with r80's
figures; the tag ``v1.3`` keeps r73's. The run ended at 22:17. The
hand-off views were not built from this layout, since it is not signed
off, and ``make release`` was not run.

.. image:: r80_filled_layout.png
   :width: 480

``r80_filled_layout.png``: the filled base layout. ``r80_sram_pin_edge.png``
shows Activ and Metal1 to Metal3 with their fill at ``u_pl``'s pin edge,
x 300 to 360 um, y 1212 to 1278 um. The SRAM edge is at the top
(y 1273.86), the halo with its fill is below it, and the first row below
the halo (y 1228.5) holds 23 diodes in this window, from the instance list
of the strict check.

.. image:: r80_sram_pin_edge.png
   :width: 480
