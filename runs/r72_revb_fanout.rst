r72: revision B with the fanout split, on r69's base
====================================================

Revision B's ECO and sign-off again on the build of r69 (the clean clone's
base, whose flow inputs are unchanged since), fast-forwarded to
``154d00a``: ``flow/eco_revb.tcl`` now splits the nets that the patch takes
over the fanout limit (``6e1f04e``), and ``signoff/pending`` no longer
holds the revision-B fanout row. Cores 8 to 11, started 20:09 UTC:

.. code-block:: text

   make signoff-revb NUM_CORES=4

The recipe redid only the stages whose inputs changed: the ECO (from the
stored revision-B synthesis), the final report and GDS, the fill, sign-off
and the own checks.

The patch and the split
-----------------------

The patch finder found the same patch as in r69 (62 cells added, 16
removed; the final check on 65,536 fresh patterns: 0 endpoints differ). The
new step then split the three nets that r69's sign-off found over the
limit:

.. code-block:: text

   ECO: 62 cells added, 16 removed, 16 nets dropped
   ECO: net7531 had 9 loads; revb_eco_fanout_0 takes 2 of them
   ECO: net7532 had 9 loads; revb_eco_fanout_1 takes 2 of them
   ECO: net9269 had 10 loads; revb_eco_fanout_2 takes 3 of them
   ECO: 3 nets over the fanout limit of 8 split, 7 loads moved
   ECO: 128 nets to route again

``net9269`` (driven by ``fanout9279``) had only two new loads, so the
buffer also took the nearest base pin, ``fanout9278/A``. The ECO stage took
20 minutes (with one antenna diode added by the repair round), and the
final report and GDS 4 minutes.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 337 s
   PASS  slack        42 of 42 items passed, 338 s
   PASS  drc          3 of 3 items passed, 3168 s
   PASS  lvs          12 of 12 items passed, 1898 s
   PASS  gatesim      24 of 24 items passed, 4232 s
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults

Figures from ``report.json``: setup +0.315 ns at slow, hold +0.240 /
+0.140 / +0.066 ns at slow / typ / fast, 65 cells added and 16 removed,
206 nets routed again, 49.49 mW, IR drop 0.304%, 42,702 logic cells,
888,472 um2 of cells, 0 router and 0 DRC violations.

The own checks of revision B, all PASS:

.. code-block:: text

   added    66
   removed  16
   total    82 (budget 300)
   PASS 82 standard cells changed, budget 300
   scan shift: PASS
   compare_top_layers PASS
   setup slack, slow                  >= 0         0.3148    0.1607   -0.1541  PASS
   hold slack, fast                   >= 0         0.0659    0.0653   -0.0006  PASS
   FILL TIMING PASS

The cell budget counts the antenna diode as an added cell; sign-off's
count leaves it out (65). The removed cells are r69's 16, so the
``[frozen]`` except list of ``signoff/pelotas_dse_revb.toml`` is
unchanged. This run was not recorded (no ``--record``): r73 repeats it
from a clean clone.

``r72_revb_eco.png``: Metal1 to Metal3 with their fill around the patch
(x 1700 to 1790 um, y 20 to 110 um), the same window as r73's picture.

.. image:: r72_revb_eco.png
   :width: 480
