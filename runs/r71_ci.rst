r71: CI on the 1.3 sources
==========================

``.ci/run`` on a clean clone of ``32fbb89`` under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, and
``HOME`` an empty folder, cores 8 to 14, while r69 ran on cores 0 to 7:
exit 0 in 26 min 13 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     4 of 4 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 397 s
   POWERUP PASS
   powerup: PASS
   utilization        PASS  56.57 % (56 +/- 1), cells 806241 um2 over rows 1425090 um2
   check_floorplan: all items passed

The early run passed lock, constrained, exceptions and sdc. The run took
longer than the 20 minutes that CI aims at (r64: 1,145 s); the bench's
two new runs and the machine shared with r69 are the likely causes, and
the two were not separated. Later commits change records, documents and
the README.
