r27: sign-off's corner scaling in the flow, repair rounds before detailed routing
================================================================================

The whole flow from synthesis at commit ``c97cbef`` on an empty ``build/``,
``make final NUM_CORES=8`` (seed 17), with three changes against r23:

- ``flow/set_rc.tcl`` gives each corner of the flow's sessions sign-off's
  capacitance scaling (times 1.12 at slow, 0.88 at fast), and takes the
  clock wires' RC from the same figures a corner at a time (without a
  corner, ``set_wire_rc -layers`` reads the technology LEF's).
- The three repair rounds with incremental routing open moved from the
  route stage's own session to the detailed-route stage's (a new session on
  ``5_1_grt.odb``, ``flow/pre_drt.tcl``), with a 0.2 ns setup margin, then
  antenna repair and the overflow check; ``flow/post_grt.tcl`` keeps only
  the overflow check.
- ``CTS_CLUSTER_SIZE = 7``, so that every leaf has a free slot for the
  registers that ``flow/post_cts.tcl`` moves off branch nets.

Placement and clock tree
------------------------

.. code-block:: text

   Registers moved from branch nets to leaves: 21 of 21
   Longest move to a leaf driver: 224.5 um (u_ld_def.a_rdata\[13\]$_DFF_P_)
   [WARNING FLW-0901] post_cts.tcl: a register moved more than 200 um to its leaf
   worst slack max 0.01          (after the post-tree repair, placement estimates)
   worst slack min 0.05
   registers clk   slow   6368 pins  min  4.168  mean  4.289  max  4.433 ns
   sram advance slow  min  0.933  max  1.100 ns over 25 pins
   sram advance fast  min  0.431  max  0.517 ns over 25 pins
   ports record clk   slow    92 registers  from mean -0.120 to -0.006 ns  skew  0.114 ns

The same flow with ``CTS_CLUSTER_SIZE = 8`` (probe below) moved
``u_closing.cl_x[8]`` 724.1 um, the register whose clock pin missed its slew
limit in r23 (a 650 um move there).

Route stage and the rounds before detailed routing
--------------------------------------------------

The route stage (stock repair on global-route parasitics, now at sign-off's
scaling) started at -1.558 ns (TNS -73.9 ns, 1,022 endpoints), inserted 87
buffers for slew and capacitance, 168 for setup, resized 367 cells and added
26 hold buffers, and ended at -0.39 ns (TNS -2.76 ns), hold +0.05 ns,
no overflow (usage 29.65%; r23: 29.14%). r23's stage ended at -1.17 ns
before its own rounds.

The rounds in the new session (``flow/pre_drt.tcl``, 138 s in all):

.. code-block:: text

   pre-route round 1: setup -0.215 ns, TNS -0.25 ns, hold 0.050 ns
   pre-route round 2: setup -0.149 ns, TNS -0.16 ns, hold 0.050 ns
   pre-route round 3: setup -0.028 ns, TNS -0.03 ns, hold 0.050 ns
   [INFO GRT-0015] Inserted 4 diodes.
   pre-route round final: setup -0.028 ns, TNS -0.03 ns, hold 0.050 ns

(141 + 33 + 17 cells resized, 72 + 21 + 8 buffers, 2 hold buffers; the
overflow check passed.) In each round repair_timing's own table ends within
a few ps of the 0.2 ns margin, and the reroute takes 0.03 to 0.2 ns of it
back. So on global-route parasitics scaled as sign-off scales them, timing
was nearly met before detailed routing (r23: -0.86 ns). Two SRAM pins stood
at their slew limit (``u_cp_ref.u_macro/A_MEN`` and ``A_REN``, 0.60 ns, one
``nand2_1`` 340 um away); the rounds run repair_design only in the first
round, so a net that later rounds lengthen is not repaired again.

Detailed routing
----------------

Detailed routing did not converge as r23's did (r23: 9,758 violations after
the first iteration, 0 after 5,165 s):

.. code-block:: text

   iteration   violations   elapsed
   0           19,454        8 min
   1            8,514        8 min
   2            7,489        8 min
   3            3,461       12 min
   4            3,024       10 min
   5            2,730       12 min
   6            2,621       10 min
   7            2,446        8 min
   8            2,162       15 min
   9            1,273       28 min
   10           1,018       12 min
   11             857       15 min

The run was stopped in iteration 12, 2 h 37 min into detailed routing: at
about 15% fewer markers an iteration and 10 to 28 minutes each, it would
not have ended within the session.

The markers (``5_route_drc.rpt-5``, ``-10``) are shorts and spacing, 60% on
Metal2, and all but a few lie in one area of channel A: x 1400 to 1700 um,
y 1150 to 1250 um, under the bottom edges (the pin edges) of ``u_eq1`` and
``u_ds0``. At iteration 10, 833 of 1,018 lie in three 50 um tiles (x 1550
to 1700, y 1150 to 1200). The cell area in those tiles is 93 to 97% of the
row area after the rounds (77 to 88% after placement), while channel A as a
whole is about 50% full at placement (25 um bands between y 1000 and
1225 um: 31 to 66%). The labeler's registers and gates make up most of it
(362 labeler registers, 1,384 gates, 202 fanout buffers in 300 x 173 um).
Each iteration used about two of the eight threads by its end, since the
workers of this area finish last.

So the block's logic is not too large for channel A; the placer packs the
labeler against the pin edges of the macros it reads, and the repairs
(now on sign-off's scaling, with more upsizing and buffering on the
labeler's paths) fill those rows to 93 to 97%. Global routing sees no
overflow there, since its Metal2 and Metal3 adjustments count tracks, not
pin access.

Probes on r27's database
------------------------

Both ran beside r27 at four threads, each from a copy of r27's work folder
with the stages from the clock tree (r28a) or placement (r28c) on removed,
and a setting given on make's command line; neither changed a committed
file.

r28a, ``CTS_CLUSTER_SIZE=8`` (r23's value), to see whether the extra leaves
of clusters of 7 and their Metal4/Metal5 clock wires crowd channel A:

.. code-block:: text

   Longest move to a leaf driver: 724.1 um (u_closing.cl_x\[8\]$_DFFE_PN0P_)
   route stage: usage 29.50% (r27 29.65%), setup -0.61 ns at its end
   pre-route round 1..3: setup -0.932 ns (u_correlator.g_lane[1].u_score.remainder[8]), TNS -15.68 ns
   detailed routing, iteration 0: 19,920 violations (r27: 19,454)

So the cluster size is not the cause of the markers, and clusters of 8 give
back the long move of the register that missed its clock slew in r23. The
probe was stopped in iteration 1. Its rounds did not close a correlator path
that r27's closed; that was not read further.

r28c, ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1`` (one site of padding on
each side of every cell in global placement; detailed placement keeps none),
against the cluster that the markers point at:

.. code-block:: text

   Longest move to a leaf driver: 161.8 um (u_ld_def.a_rdata\[10\]$_DFF_P_)
   route stage: usage 28.70% (r27 29.65%), setup -0.13 ns, TNS -0.82 ns at its end
   pre-route round 1: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns
   pre-route round final: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns
   detailed routing, iteration 0: 13,686 violations (r27: 19,454)

Padding spread the cluster, shortened the wires (global-route usage down by
a point) and met setup before detailed routing. It was stopped in iteration
1 once r29, the same setting committed and run at eight threads, had reached
the same figures up to there.

Reading
-------

- Scaling the flow's capacitance as sign-off scales it took the route
  stage from -1.17 to -0.39 ns (it now repairs what sign-off will see), and
  the rounds in a new session then reached -0.028 ns, against -0.86 ns in
  r23's stage session. This is the first run whose timing before detailed
  routing was near its target at sign-off's corner.
- Detailed routing is now the bar: the labeler's cluster at the pin edges
  of ``u_eq1`` and ``u_ds0``. The next run (r29) adds one site of padding
  on each side of every cell in global placement and repair_design in every
  pre-route round.
