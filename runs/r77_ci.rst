r77: CI on the final 1.3 commit
===============================

``.ci/run`` on a clean clone of ``f2b6a48`` under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, and
``HOME`` an empty folder, cores 0 to 7, with nothing else running:
exit 0 in 1,155 s (19 min 15 s).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     4 of 4 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 312 s
   POWERUP PASS
   powerup: PASS
   utilization        PASS  56.57 % (56 +/- 1), cells 806241 um2 over rows 1425090 um2
   check_floorplan: all items passed

The early run passed lock, exceptions, constrained and sdc. r71's 26
minutes were on a machine shared with r69's build; alone, the same CI
stays under its 20-minute aim. The commits after ``f2b6a48`` change
records and eco/README only, which CI does not read.
