r11: CI from a clean clone with coverage
========================================

``.ci/run`` in a fresh clone of ``0ebdf41``, with an empty ``HOME``, passed in
16 min 43 s (eight threads). It now runs coverage with the mutants, and the
flow through placement includes the tree-independent hooks of r10.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 65 s
   PASS  coverage     4 of 4 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 207 s
   PASS  exceptions   3 of 3 items passed, 34 s
   PASS  constrained  19 of 19 items passed, 34 s
   PASS  sdc          21 of 21 items passed, 34 s
   check_floorplan: all items passed
   ci rc 0

The clone had no locked folder beside it, so the lock check was not
applicable there (``N/A lock``); in the project's own checkout it compares
the lock and passes.
