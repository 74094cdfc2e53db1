r13: repair at global route, stopped by overflow after the repair
=================================================================

Working tree on ``0dca75a`` (commit ``r13`` changes below), frozen RTL,
eight threads, from synthesis. The run was meant to go to GDS and stopped in
the route stage, after the timing repair, on three tiles one track over.

What changed against r10
------------------------

Each change answers a line of the r10 sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - route stage repairs again (``SKIP_INCREMENTAL_REPAIR = 0``), slew and
       capacitance margins of 20%
     - r10's worst path ran through an ``sg13g2_inv_1`` driving 707 fF and a
       ``sg13g2_buf_1`` driving 322 fF, none of which any repair saw on
       routed wires
   * - layer parasitics from sign-off extraction (``flow/set_rc.tcl``)
     - the correlation below
   * - reset tree (``flow/reset_tree.tcl``, before placement repair)
     - r10's recovery miss (-0.359 ns) came from a fanout repair tree in
       which one ``sg13g2_buf_2`` drove five buffers up to 1.6 mm apart
       (807 fF, 2.5 ns of slew)
   * - registers moved off branch nets (``flow/post_cts.tcl``)
     - the tree builder left 44 registers on nets between branch buffers;
       ``u_cp_ref.a_rdata[23]`` sat on a 550 um branch wire (404 ps of
       clock slew at typ)
   * - SRAM delay trim held at 0.30 ns of fast-corner advance
       (``flow/sram_clock_branch.tcl``)
     - r10 had one macro at 0.26 ns at fast, under the derived 0.28 ns
   * - ``-allow_congestion`` taken out of the route stage
     - a release run must stop on overflow

Correlation of the parasitic estimate
-------------------------------------

``flow/rc_correlation.tcl`` routes r10's ``5_1_grt.odb`` globally again,
estimates parasitics, then reads sign-off's slow-corner SPEF of the routed
layout, and lists wire capacitance for a set of nets. On the twenty largest
signal nets the extracted wire capacitance was 0.9 to 2.2 times the estimate
(median 1.78). A random sample of 200 nets of 20 to 300 fF gave a median of
1.01 below 50 fF and 1.94 to 2.02 above, so the error grows with length.
The routed length of the same nets matched the global route's (ratio 0.99),
so the fault is in the capacitance per micron. A least-squares fit of the
extracted wire capacitance against the routed length per layer
(``scripts/spef_nets.py`` and the router's wires, 164 nets):

.. list-table::
   :header-rows: 1

   * - layer
     - platform table (pF/um)
     - fit (pF/um)
     - fit / table
   * - Metal2
     - 1.691e-4
     - 1.198e-4
     - 0.71
   * - Metal3
     - 1.828e-4
     - 1.647e-4
     - 0.90
   * - Metal4
     - 1.665e-4
     - 1.463e-4
     - 0.88
   * - Metal5
     - 0.857e-4
     - 1.939e-4
     - 2.26

Long nets run mostly on Metal5 (42 of 82 mm in the sample), which the table
puts at half of every other layer. ``flow/set_rc.tcl`` takes the fitted
Metal5 value and keeps the table elsewhere, which errs on the safe side. Its
via resistances follow sign-off's extraction settings (20 ohm on Via1 to
Via4, ten times the table's). On r10 the worst endpoint read -0.65 ns on the
old estimate and -3.68 ns at sign-off.

Results
-------

Placement read -0.008 ns of setup at slow after the placement repair. The
reset tree has 223 buffers in four levels over the 1,541 loads of
``rst_n_sync``. After the tree: setup +0.04 ns, hold +0.05 ns, 631 hold
buffers, 44 registers moved to leaves, three SRAM leaves held at the
fast-corner limit.

The route stage routed with no overflow after 13 extra iterations, then
repaired 70 slew and 59 capacitance misses (108 buffers) and took setup from
-3.215 ns to the 0.05 ns margin on the global-route estimate (184 buffers,
329 cells sized up). Hold repair found 651 endpoints and stalled at
-0.202 ns on ``u_cp_def.a_rdata[26]/SCD``. Its incremental global route then
stopped the run:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   comment: capacity:25 usage:26 overflow:1   bbox = (799.2000, 1216.8000) - (806.4000, 1224.0000)
   comment: capacity:23 usage:24 overflow:1   bbox = (1792.8000, 1202.4000) - (1800.0000, 1209.6000)
   comment: capacity:22 usage:23 overflow:1   bbox = (1418.4000, 1137.6000) - (1425.6000, 1144.8000)

The incremental routes after each repair run no rip-up iterations. r14
therefore keeps ``-allow_congestion`` for them and routes every net again at
the end of the stage, without it, in ``flow/post_grt.tcl``, so that the run
still stops on any overflow left.

Hold on shift paths
-------------------

The endpoints where hold repair stalled are scan inputs fed from another
clock gate's branch, for example ``u_cp_def.a_rdata[26]`` (ungated tree)
from ``u_correlator.u_stream_x.a_addr_q[7]`` (correlator's gated tree) and
``u_frame_ctrl.slot_x[1]`` from ``u_interp.hz_upper0[2]`` (front end). The
stitching ordered flops by place only, so the chains changed clock gate
1,637 times in all (36 to 292 a chain). In r14 the flops of one gate are
taken together within each stretch of a chain, which gives 64 changes (3 to
11 a chain) for 40% more chain wire (133 to 185 mm), measured by stitching
r10's placement both ways.

Timing-driven placement
-----------------------

A second run to the clock tree with ``GPL_TIMING_DRIVEN = 1`` (four threads,
the same changes) read -0.043 ns at placement (-0.008 ns without) and +0.02 ns
setup, +0.05 ns hold and 411 hold buffers after the tree. It gains no setup,
so placement stays without it; the hold buffer count was not examined
further.
