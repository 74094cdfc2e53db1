r62: release 1.2, ``make release`` on r60's build
=================================================

In r60's checkout (the clean clone of ``7205e00``, with ``runs/signoff.csv``
as r60's ``--record`` wrote it), after r60 and the hand-off views of r61,
the one command as the README gives it, cores 0 to 13, started at 05:42 UTC
under ``/usr/bin/time -v``:

.. code-block:: text

   make release NUM_CORES=14

It runs ``make signoff RELEASE=--release``: both sign-offs with the release
bars, one after the other, each followed by its revision's own checks.
Every flow and ECO stage reported itself current (``synth: current,
nothing to do`` through ``fill``, ``revb_synth`` to ``revb_fill``), so
nothing was rebuilt. Exit 0 after 47 min 45 s of wall time:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 148 s
           note: nothing fails under the pending row pelotas_dse*:slack in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1110 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS 9 standard cells changed, budget 300
   scan shift: PASS
   compare_top_layers PASS
   FILL TIMING PASS
   make signoff PASS (see the verdict lines above)

``report.json`` of both runs says ``"release": true`` and verdict
``PASS``. The record check holds each run's figures to ``runs/signoff.csv``
as r60 wrote it. The release bars leave out the kit's extra rules for a
block of over 10,000 cells, as the note says; r60's runs, without
``--release``, ran them and passed (2,380 s and 2,515 s). The density rules
ran in both. The ``tool:`` row of ``signoff/pending`` (sign-off reads no
fill) did not stop the release: nothing fails under it, and the filled
layout's timing stays judged by the own measurement only (``FILL TIMING
PASS`` above, in both revisions' own checks).

Release 1.2 is tagged ``v1.2`` on the commit that lands these records; its
flow inputs are those of ``7205e00``.
