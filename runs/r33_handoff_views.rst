r33: hand-off views of both signed-off layouts
==============================================

Commands, at commit ``81438f7``'s files with ``scripts/check_views.py``,
``tests/check_views/run.sh`` and the check targets of ``flow/handoff.mk``
(committed with this record):

.. code-block:: text

   make handoff HANDOFF_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb HANDOFF_REV=base HANDOFF_JOBS=3
   make handoff HANDOFF_ODB=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb HANDOFF_REV=revb HANDOFF_JOBS=3
   make check-views HANDOFF_REV=base      # against build/signoff/full (run r31)
   make check-views HANDOFF_REV=revb      # against build/signoff/revb_full (run r32)
   make test-check-views HANDOFF_REV=base

The databases are those of r31 (the timing ECO, sha256 ``1f2d16aea260...``) and
r32 (revision B on it, ``cdace78a6cda...``), as ``SHA256SUMS`` beside the views
records them.

Views
-----

Nine OpenROAD sessions a revision (parasitics first, then six models and two
SDC views, three at a time), each 16.8 to 22.4 s and at most 0.81 GB; exit 0
for both revisions.

Checks
------

``make check-views``, base (revision B's lines where they differ):

.. code-block:: text

   PASS  files: 15 of 15 views
   PASS  spef/fast_1p32V_m40C: 2282082 lines, equal to sign-off's but for *DATE      (revb: 2281932 lines)
   PASS  spef/typ_1p20V_25C: 2282082 lines, equal to sign-off's but for *DATE
   PASS  spef/slow_1p08V_125C: 2282082 lines, equal to sign-off's but for *DATE
   PASS  lib/func/<corner>/pins: 220 pins (expected 220)                             (each corner, each mode)
   PASS  lib/func/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 2.428 ns, typ 3.576 ns, slow 5.623 ns   (revb: slow 5.624 ns)
   PASS  lib/shift/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 2.428 ns, typ 3.576 ns, slow 5.623 ns
   PASS  flat_sta/setup: WNS 2.0301 ns from the views, sign-off 2.0301 ns (typ, func)    (revb: 2.0293 / 2.0293)
   PASS  flat_sta/hold: WNS 0.0749 ns from the views, sign-off 0.0749 ns (typ, func)     (revb: 0.0752 / 0.0752)
   PASS  read_back: exit 0, LEF pins 220, 6 Liberty files read, 0 errors
   check-views PASS

Each run of the check took about 15 s.

``make test-check-views`` (the check seen to fail on bad input):

.. code-block:: text

   PASS slow_as_fast: exit 1, lib/func/clock_to_output fails
   PASS edited_spef: exit 1, spef/typ_1p20V_25C fails
   PASS missing_lef: exit 1, files fails
   PASS empty_report: exit 1, flat_sta fails
   test-check-views PASS

Not checked here: the SDC views' text against sign-off's effective
constraints (done once on r10's views, not repeated); the views are judged
through flat timing at the typical corner only, and the slow and fast models
only through their pin count and clock-to-output order. The views are built,
not committed.

Again through ``make handoff-all``
----------------------------------

The target added at ``c982430`` (both revisions and both checks in one
command) was run once on the same databases, with every view session on
one core (core 14) while the release run r37 used the others:

.. code-block:: text

   make handoff-all
   parasitics: 19.14 s ... func_slow: 70.69 s ... shift_fast: 85.00 s   (base)
   check-views PASS                                                       (base)
   parasitics: 21.46 s ... func_fast: 81.95 s ... func_sdc: 46.73 s      (revb)
   check-views PASS                                                       (revb)
   exit 0

The check lines equal those above, figure for figure.
