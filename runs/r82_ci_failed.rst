r82: CI on the first diode commits, failed
==========================================

``.ci/run`` on a clean clone of ``ce7388e`` under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, and
``HOME`` an empty folder, on cores 12 to 14 beside the build r80: exit 2
after 1,752 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 268 s
   PASS  coverage     4 of 4 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 560 s
   POWERUP PASS
   PASS  exceptions   3 of 3 items passed, 87 s
   PASS  constrained  19 of 19 items passed, 87 s
   PASS  sdc          21 of 21 items passed, 87 s
   check_floorplan: all items passed
   macro diodes: 3416 points, 301 without a diffusion in reach
   macro diodes: 301 added, 17 at SRAM inputs, 284 at gates that SRAMs drive, 43 of them fixed over movable cells, 0 left to detailed_placement
   test-macro-diodes: 301 points without a diode before, 301 diodes added, largest legalising move 0.0 um ()
   macro diodes: 3416 points, 3 without a diffusion in reach
   test-macro-diodes: FAIL: 3 points left without a diffusion in reach

The test ran one round of insertion, where the flow's hook
(``flow/macro_diodes_grt.tcl``) runs up to three: a diode fixed over
movable cells can push the gate that it protects out of reach, and r79's
and r80's builds needed a second round for the same reason. ``aa80148``
makes the test run the hook's rounds; on r80's placed database it then
adds 304 diodes in two rounds and passes. ``make test-antenna-strict``
did not run, since ``make`` stopped at the first failure. r84 ran CI again.
