r75: revision B's model checks on 1.3
=====================================

``make revb-model`` at ``837e3f6`` (the model and case files are those of
``154d00a``), cores 12 to 14, 64 s:

.. code-block:: text

   eco/apply.sh build/eco/revb
   exhaustive 4x8, 4-connected: 3111696 masks, 0 mismatches (60.1 s)
   random closed 24x40, 4-connected: 1000 masks, 0 mismatches, up to 23 labels
   staircase, 4-connected: 4 labels, 1 regions
   diamond 41 rows, centre x 30, 4-connected: 1 labels
   diamond 41 rows, centre x 31, 4-connected: 1 labels
   corner touch, 8-connected: 1 labels, 1 regions (expected 1)
   corner touch, 4-connected: 2 labels, 2 regions (expected 2)
   PASS
   c20 expected summary: 2 regions, 2 labels

The copy's cases were regenerated with ``--connectivity 4`` on the way
(``c05``: 75 regions). The tick-by-tick model was not run in the copy.
