r24: timing ECO on r23's routed layout (stopped)
================================================

``make eco`` (``flow/eco_timing.tcl``) on r23's ``6_final.odb``, eight
threads. Two tries; both were stopped in detailed routing.

First try (commit ``bffef22``), on the final report's nominal SPEF: it read
-1.05 ns (TNS -7.62 ns) at the start, where sign-off read -1.75 ns on the same
layout, repaired 13 slew/capacitance nets, resized 58 cells (setup, 0.2 ns
margin, to +0.04 ns), added 68 hold buffers and sent 302 nets to the router.
It was stopped at once when sign-off's figures showed that its parasitics
were 0.7 ns optimistic.

Second try (commit ``fd7bee9``), on sign-off's own per-corner SPEF of r23
(``ECO_SPEF_DIR=build/signoff/r23_base/parasitics``, the folder of r23's
sign-off run, which extracted this layout):

.. code-block:: text

   worst slack max -1.75
   worst slack min -0.02
   tns max -46.47
   [INFO RSZ-0036] Found 26 capacitance violations.
   [INFO RSZ-0038] Inserted 18 buffers in 37 nets.
   [INFO RSZ-0094] Found 236 endpoints with setup violations.
       final |  0 | 127 | 0 | 0 | 34 | +0.0% | -0.253 | -11.1 | -0.3 | 2 | u_labeler.ds_wb0_data\[12\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 18 hold buffers.
   ECO: 392 nets to route again
   [INFO DRT-0199]   Number of violations = 29393.    (first iteration, 21 min)

The start equals sign-off's figures, so the ECO now times what sign-off
times. Its repair runs with ``-match_cell_footprint``: the platform sets
``MATCH_CELL_FOOTPRINT = 1``, which the ECO's session inherits, while the
route stage's repair_timing ran without the flag. So the ECO resizes only
within a footprint; its setup repair resized 127 cells and inserted no
buffer, for a reason not read. It left -0.253 ns on two endpoints before
routing.

Detailed routing did not behave as an ECO: the router read all 486,087
guides, and its first iteration ended at 29,393 violations after 21 minutes
(the full route of r23: 9,758 after 7 minutes), with two regions taking 7
and 12 minutes each. At that pace it would not have ended before the
session's end, so it was stopped in its second iteration. The cause of the
violations was not read; the marker files of the first iteration were not
written (``-drc_report_iter_step`` is not passed by the ECO).

Not done: the ECO's detailed routing, its antenna rounds, and any sign-off
of an ECO layout. r23 stays the best routed layout.
