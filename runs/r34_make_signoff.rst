r34: make signoff from a clean checkout, both revisions
========================================================

A fresh clone of commit ``2081bb3`` with an empty ``build/`` (a link to an
empty folder), in one command, with the flow's thread count pinned:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8        (cores 0-7)

Exit 0 in 2 h 57 min 30 s of wall time (peak 6.5 GB resident):

.. code-block:: text

   base: SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   revb: SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   build/signoff/full.log: SIGNOFF PASS pelotas_dse: 29 passed; ...
   build/signoff/revb_full.log: SIGNOFF PASS pelotas_dse_revb: 30 passed; ...
   make signoff PASS (see the verdict lines above)

What it ran, in order (times from the stage logs and result files):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - wall time
     - result
   * - flow, synthesis to GDS (``make final``)
     - 52 min
     - detailed routing 24 min 14 s, 0 markers; pre-route rounds from
       -0.128 to +0.056 ns, as r29
   * - ``make eco-parasitics``, ``make eco``
     - 24 min
     - 63 hold and 10 slew buffers, 174 nets with changed pins, every wire
       destroyed and the block routed again, as r31
   * - ``signoff run signoff/pelotas_dse.toml --record -j 8``
     - 37 min
     - SIGNOFF PASS, 29 passed
   * - ``make own-checks`` on the ECO database
     - 8 min
     - scan shift 9 chains PASS, reset xsim PASS, check_floorplan all
       items passed (56.25%)
   * - ``make revb-eco`` (REVB_CORES 4)
     - 13 min
     - 3 cells added, 6 removed, 17 nets routed again
   * - ``signoff run signoff/pelotas_dse_revb.toml --record -j 8``
     - 41 min
     - SIGNOFF PASS, 30 passed
   * - ``make revb-check``, ``make revb-scan``
     - 2 min
     - 9 standard cells changed (budget 300) PASS; all nine chains shift
       PASS

The tool's own lines, from the run's log (in order):

.. code-block:: text

   pre-route round start: setup -0.128 ns, TNS -0.81 ns, hold 0.042 ns
   pre-route round final: setup 0.056 ns, TNS 0.00 ns, hold 0.050 ns
   detailed routing (flow): 13,686 / 3,016 / 2,577 / 56 / 0 violations (DRT-0199),
       then 7 diodes and 172 / 44 / 38 / 0; ANT-0002 0 net violations
   ECO start  worst slack max 0.43  worst slack min -0.12
   [INFO RSZ-0038] Inserted 10 buffers in 18 nets.
   [INFO RSZ-0046] Found 76 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 63 hold buffers.
   ECO: 174 nets with changed or moved pins
   ECO: wires of 58440 nets destroyed, all to route again
   detailed routing (ECO): 13,448 / 3,007 / 2,575 / 35 / 2 / 2 / 0; 5 antenna nets,
       14 diodes, 287 / 30 / 21 / 0; ANT-0002 0 net violations
   PASS  bench        14 of 14 items passed            (base sign-off)
   ECO: 3 cells added, 6 removed, 6 nets dropped       (revision B)
   ECO: 17 nets to route again
   detailed routing (revision B): 128 / 94 / 100 / 0; ANT-0002 0 net violations
   PASS  equiv        6 of 6 items passed              (revision-B sign-off)
   PASS  frozen       11 of 11 items passed
   PASS 9 standard cells changed, budget 300

The wall times of the table are read from the stage logs' elapsed times
(flow) and from the dates of result files (the other steps), so they are
rounded to the minute.

Repeatability
-------------

The rebuild equals the layouts that runs r29, r31 and r32 built in sequence
on another work folder: the base flow's, the ECO's and revision B's
``6_final.def`` and ``6_final.v`` have the same SHA-256 (comment and date
lines left out), the ECO's final picture is pixel-identical to r31's
(``compare -metric AE``: 0), and ``runs/signoff.csv``, which both sign-off
runs rewrote with ``--record``, came out byte-identical to the committed
file (no change for git). The hand-off views of r33 were therefore built
from databases whose DEF and netlist equal these.

.. image:: r34_routed_layout.png
   :width: 640

Base figures (sign-off, ``build/signoff/full/report.json``)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup (func)
     - +0.155 ns (``m_rec_tready`` to ``u_rec_out.frame_count[15]``)
     - +2.030 ns
     - +2.882 ns
   * - hold (func; shift within 0.1 ps)
     - +0.096 ns (``u_cp_ref.u_macro/B_DIN[8]``)
     - +0.075 ns
     - +0.051 ns (``u_closing.k1_out`` to ``u_interp``)
   * - setup (shift)
     - +5.921 ns
     - +6.951 ns
     - +7.499 ns
   * - recovery, removal (func)
     - +2.785, +1.719 ns
     - +4.826, +0.978 ns
     - +5.980, +0.539 ns

Port skew ``clk`` 0.287 ns (mean register arrival 4.097 ns at slow),
``hclk`` 0.032 ns (limit 0.5 ns); clock-pin slew 45.2 ps at typ (limit
150 ps, 0 of 6,682 pins over); IR drop 0.385% VDD, 0.343% VSS (3% per
rail); 61.39 mW on the workload at typ; DRC 862 rules, 0 markers (density
not part of the deck's run, see r36); LVS 12 of 12 items, SRAMs as black
boxes; 0 router violations, 3,317,485 um of wire; mutants 30 of 30 caught
(2 others proved equivalent by sign-off), control 18 of 20 (1 set aside);
coverage 100% lines, 99.66% branches; frame pair 1,084,201 cycles at
1024 x 1024 (margin 2,167), 69,617 at 1024 x 48; 54,524 synthesized cells,
42,531 logic cells, 6,682 registers.

Revision B figures (``build/signoff/revb_full/report.json``)
-------------------------------------------------------------

Setup +0.154 ns at slow, hold +0.052 ns at fast, 61.39 mW, frame pair at
1024 x 48 in 69,619 cycles, 54,363 synthesized cells, 31,535 timed
endpoints; frozen 11 of 11 and equiv 6 of 6 items passed. The timing
excerpts of r31 and r32 (``r31_timing_excerpt.rst``,
``r32_timing_excerpt.rst``) stand for this run, whose reports are equal
at the figures above.

Not run here: ``--release`` (r37), and CI on this commit (r35 ran on
``75a60f3``, whose CI inputs are the same).
