r76: the release bars on both revisions
=======================================

On r73's build (clean clone, fast-forwarded from ``154d00a`` to
``6e6c619``; the commits between change only records, documents and the
``rec_out`` unit bench, which neither the build nor sign-off reads, so no
stage was redone), the two recipes that ``make release`` calls one after
the other were run side by side, from 00:03 UTC:

.. code-block:: text

   make signoff-base RELEASE=--release NUM_CORES=7     # cores 0 to 6
   make signoff-revb RELEASE=--release NUM_CORES=7     # cores 7 to 13

``make release`` itself, one command for both, was not run. Both verdicts,
with ``release: true`` in each ``report.json`` and nothing open:

.. code-block:: text

   base: SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   revb: SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults

The record check, not applicable under ``--record`` in r73, passes here
(21 of 21 items each), against the ``runs/signoff.csv`` that r73 wrote. A
release run of over 10,000 cells leaves out the kit's extra DRC rules
(``signoff help decks``), so ``drc`` took 1,183 and 1,472 s here
against 2,656 and 2,353 s in r73, which ran them. The figures are r73's:
setup +0.314 ns on both, hold +0.066 ns. The own checks of both recipes
pass again (scan shift, reset simulation, floorplan targets, fill density
and fill timing for the base; cell budget 82 of 300, scan shift, top
layers and fill timing for revision B).

Beforehand, a ``make -q signoff-base`` meant as a dry check ran
``signoff-base``'s recipe for about 25 minutes (make runs recipes that
call ``$(MAKE)`` even under ``-q``), and was stopped. It emptied r73's
sign-off folder of the base, whose report and logs had been kept; it
decided nothing.
