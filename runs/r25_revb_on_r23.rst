r25: revision B on r23's routed layout
======================================

``make revb-eco`` and ``make revb-check`` (four threads) on r23's
``6_final.odb``, then ``make revb-scan`` and ``make revb-signoff`` (lock,
design, bench, equiv, frozen), then the whole ``signoff`` run of
``signoff/pelotas_dse_revb.toml``. Base commit ``bffef22``; the ``[frozen]``
reason text was brought up to this patch.

The patch finder (``scripts/eco_patch.py``) found the same six cells to
remove as on r10's layout (r17), and three new cells where r10 needed four:

.. code-block:: text

   patched netlist, fresh patterns: 0 endpoints differ
   ECO: 3 cells added, 6 removed, 6 nets dropped
   ECO: 17 nets to route again
   [INFO DRT-0199]   Number of violations = 0.      (detailed route 6 min 43 s)
   [INFO ANT-0002] Found 0 net violations.

``make revb-check`` (``scripts/eco_cells.py`` against the base database):

.. code-block:: text

   added    3
   removed  6
   resized  0
   moved    0
   total    9 (budget 300)
   PASS 9 standard cells changed, budget 300

``make revb-scan``: all nine chains shift (796, 796, 795, 796, 796, 796,
796, 796 and 314 flops), PASS.

``make revb-signoff``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  bench        14 of 14 items passed, 79 s
   SIGNOFF PARTIAL pelotas_dse_revb (not signed off): 5 passed

The whole run of the revision-B configuration is below.

Whole sign-off run
------------------

``signoff run signoff/pelotas_dse_revb.toml -D copy=build/eco/revb
-D revb_flow=build/revb_flow -j 6`` on the ECO layout:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed   (the base's 4 SRAM slew pins, 3 SRAM capacitance pins)
   FAIL  slack        37 of 42 items passed
     fail setup/func/slow_1p08V_125C: -1.7489 ns, u_labeler.back_hit[2] to u_labeler.ds_wb0_data[12]; 132 of 13926 endpoints miss, by 46.91 ns in all
     fail hold/func/fast_1p32V_m40C: -0.091248 ns, m_rec_tready to u_rec_out.m_rec_tvalid; 3 of 13919 endpoints miss
   PASS  frozen       11 of 11 items passed
   FAIL  clocks       14 of 16 items passed   (u_closing.cl_x[8] at 153.87 ps at typ)
   PASS  ir           drop/VSS 0.35217 %, drop/VDD 0.42417 %
   PASS  drc          ran 862 KLayout rules
   PASS  lvs          12 of 12 items passed
   PASS  equiv        6681 of 6681 registers' next states proved equal to the synthesised netlist
   SIGNOFF FAIL pelotas_dse_revb (not signed off): 27 passed; failed: slack, clocks, electrical, record

Figures: 3 cells added, 6 removed, 0 resized, 0 moved, 65 nets rerouted,
router 0 violations, 42,456 logic cells, 58.76 mW on the workload, frame
pair 1,084,201 cycles (69,619 at 1024 x 48).

The four failed checks are the base's misses, carried unchanged by the nine
cells (setup TNS -46.91 ns against the base's -46.46 ns). The run started
before ``signoff/pending`` had rows for revision B, so it reads FAIL; the
rows (slack, electrical, clocks, record) were added for the next run, whose
verdict with them has not been observed. Worst paths:
``r25_timing_excerpt.rst``.
