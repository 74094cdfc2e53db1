r84: CI on the diode commits
============================

``.ci/run`` on a clean clone of ``aa80148`` under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, and
``HOME`` an empty folder, on cores 12 to 14 beside the build r80: exit 0
in 1,816 s (30 min 16 s; on three cores, so over the 20-minute aim that
r77 met on eight).

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 324 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 670 s
   POWERUP PASS
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 70 s
   PASS  sdc          21 of 21 items passed, 70 s
   utilization        PASS  56.58 % (56 +/- 1), cells 806290 um2 over rows 1425090 um2
   check_floorplan: all items passed
   test-macro-diodes: 301 points without a diode before, 304 diodes added, largest legalising move 0.0 um ()
   test-macro-diodes: PASS
   ok    no_diode: ANTENNA STRICT FAIL
   ok    diode_metal1: ANTENNA STRICT PASS
   ok    diode_metal4: ANTENNA STRICT FAIL
   ok    small_plate: ANTENNA STRICT PASS
   ok    plate_208: ANTENNA STRICT PASS
   ok    plate_228: ANTENNA STRICT FAIL
   antenna-strict test: PASS

The commits after ``aa80148`` change the ECO scripts
(``flow/eco_timing.tcl``, ``flow/eco_revb.tcl``,
``flow/macro_diodes_eco.tcl``), their stage inputs, records, documents
and one comment of the Makefile. CI runs the flow through placement only
and reads none of the ECO scripts.

``test-macro-diodes`` was later changed to run the route stage's hook
itself (``flow/macro_diodes_grt.tcl``) in place of a copy of its rounds,
with the same assertions. That version was run once, on r80's placed
database, and not in CI: 301 points without a diode before, 304 diodes
added by the hook, 0 points left, PASS.

No run was numbered r83.
