r12: first timing ECO on the routed database, worse than its start
==================================================================

``make eco`` on the r10 layout, ``flow/eco_timing.tcl`` as of ``66676cd``,
eight threads. The ECO itself worked as meant up to routing: on the final
report's extraction it repaired the layout to positive setup and hold.

.. code-block:: text

   ECO start
   worst slack max -2.84
   worst slack min -0.25
   ECO: 3 delay cells on the SRAM clock branch
   [INFO RSZ-0038] Inserted 39 buffers in 69 nets.            (slew, capacitance)
   final | 0 | 246 | 0 | 0 | 42 | +0.0% |  0.146 | ...      (setup, 0.2 ns margin)
   [INFO RSZ-0032] Inserted 476 hold buffers.
   ECO: 1537 nets to route again

Three tries were needed to get that far, each a fault of the script:

- The incremental global route (``-start_incremental`` in a fresh session,
  9,531 touched nets while every cell could move) ran for over 20 minutes
  without output and was stopped. Only new and resized cells now move (1,537
  touched nets).
- Extraction inside the ECO session dropped the router's patches, and the
  detailed router stopped on non-orthogonal wires (DRT-1010). Parasitics now
  come from the final report's SPEF.
- ``repair_antennas`` after the ECO's routing left guides that the router
  refused (DRT-0352). Antennas are now only reported.

The run that got through then routed the touched nets on a global route of
every net made after the edits, which knows nothing of the kept wires. The
detailed router reached zero violations, but had detoured the rerouted nets
around the kept wiring:

.. code-block:: text

   2    0.17    3.02    2.48   14.54 v _92631_/Y (sg13g2_nand4_1)
   1    0.16    3.24    3.61   18.17 ^ _92633_/Y (sg13g2_nor3_1)
                                -12.07   slack (VIOLATED)   (u_labeler.ds_wb0_data[15])
   [INFO ANT-0002] Found 59 net violations.

.. list-table::
   :header-rows: 1

   * - figure (final report, one extraction)
     - before the ECO
     - after
   * - setup WNS, TNS
     - -2.84 ns, -310 ns
     - -12.07 ns, -1,678 ns
   * - hold WNS
     - -0.25 ns
     - -0.04 ns
   * - slew, capacitance violations
     - 75, 29
     - 135, 42
   * - antenna violations
     - 0
     - 59

The ECO layout is therefore not used: sign-off stays on the r10 layout
(``-D layout=base``), whose misses stand in ``signoff/pending``.

A second version was then tried in a variant of its own: a global route of
the unedited design first, then ``global_route -start_incremental``, the
same edits, and ``-end_incremental`` on the 1,537 touched nets. The repair
came out the same (+0.146 ns setup, 476 hold buffers) and the incremental
route took about 5 minutes, but the detailed router's first iteration ended
at 28,902 violations after 14 minutes (10,869 in the first version), and
the run was stopped there, unfinished. That version is not committed. The
cause left to find is why the touched nets' wiring conflicts so widely with
the kept wires; the next step is to look at the first iteration's markers
before another routing run, and to compare with an ECO that legalizes and
reroutes only the hold buffers and resized cells of one region.
