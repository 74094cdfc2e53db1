r90: the release bars on r88's build
====================================

In r88's clone, after both ``--record`` recipes had passed, the recipes
that ``make release`` calls one after the other were run, each with the
release bars (nothing open, the figures compared with ``runs/signoff.csv``
as r88 wrote it):

.. code-block:: text

   make signoff-base RELEASE=--release NUM_CORES=7     # cores 0 to 6, from 04:03 UTC
   make signoff-revb RELEASE=--release NUM_CORES=14    # cores 0 to 14, from 05:06 UTC

The base, beside revision B's ``--record`` run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2338 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   ANTENNA STRICT PASS

Every stage of the build was current (content stamps), so the layout is
r88's. ``make release`` itself, one command for both, was not run.

Revision B, after its ``--record`` run:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 293 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS 108 standard cells changed, budget 300
   ANTENNA STRICT PASS

Its own checks pass again (cell budget, scan shift, top layers, fill
density, fill timing, ``check-macro-diodes``). Both recipes of ``make
release`` pass on r88's build.
