r39: why the flow's hold repair misses the SRAM data inputs (probe)
====================================================================

The flow's pre-route repair rounds end with hold met at a 0.05 ns margin
(r29: "pre-route round final: ... hold 0.050 ns"), yet sign-off finds 24
SRAM data inputs missing hold at slow on r29's routed layout, and the
flow's own final report shows the worst of them missing too (the other 23
were not looked up there); the timing ECO (r31) repairs them. This probe reads
the worst of them, ``u_projection.rp_din[21]`` to ``u_rp.u_macro/A_DIN[21]``,
on the global-route estimate that the rounds used
(``flow/probe/sram_hold.tcl`` on r29's ``5_1_grt_rounds.odb``, about a
minute at 4 threads), and compares it with the routed readings. Nothing in
the flow was changed.

The probe's own lines (slack of each reading):

.. code-block:: text

   Corner: slow ... u_rp.u_macro/A_CLK ... 0.94 4.46 library hold time ... 0.16 slack (MET)
   Corner: fast ... 0.37 1.93 library hold time ... 0.09 slack (MET)
   r29 6_finish.rpt, Corner: slow:  0.99 4.27 library hold time ... -0.13 slack (VIOLATED)
   r29 sign-off hold.rpt, slow:     0.9821 4.3244 library hold time ... -0.1165 slack (VIOLATED)

Slow corner, the same path in three readings (ns):

.. list-table::
   :header-rows: 1

   * - point
     - global-route estimate (this probe)
     - flow's final report (r29 ``6_finish.rpt``)
     - sign-off extraction (r29, ``--only timing``)
   * - launch clock at ``u_projection.rp_din[21]/CLK`` (25 stages)
     - 4.07
     - 3.68
     - 3.746
   * - data path to ``A_DIN[21]``
     - 0.55
     - 0.46
     - 0.462
   * - capture clock at ``u_rp.u_macro/A_CLK`` (10 stages)
     - 3.47
     - 3.23
     - 3.292
   * - SRAM hold time
     - 0.94
     - 0.99
     - 0.982
   * - hold slack
     - +0.16
     - -0.13
     - -0.117

Cause: the estimate reads every net of these paths heavier than the
extraction does (``clk_trunk_root`` 0.27 pF against 0.224, ``wire13056``
0.56 against 0.470, the SRAM data net 0.02 pF, as the probe prints it to two
decimals, against 9.9 fF), so every stage
is slower. The register branch has 25 stages and gains 0.32 to 0.39 ns of
latency, the SRAM branch has 10 and gains 0.18 to 0.24 ns, so the SRAM's
designed clock advance looks larger before routing, and hold into the
SRAM, whose 0.98 ns hold time leaves no slack to spare, reads about 0.28 ns
better than after it. At fast the same path reads +0.09 ns on the estimate
and is not among the misses.

What would fix it in the flow (not tried, since the release's layout is
signed off as it is): correlate the clock nets' capacitance separately from
the signal nets' (flow/set_rc.tcl gives clock wires, on Metal4 and Metal5,
the same per-layer figures, fitted on signal nets in r13),
or give the SRAM data inputs a hold margin of about 0.3 ns in the pre-route
rounds. The ECO on sign-off's own extraction stays the repair that is used.
