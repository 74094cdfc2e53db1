r39: why the flow's hold repair misses the SRAM data inputs (probe)
====================================================================

The flow's pre-route repair rounds end with hold met at a 0.05 ns margin
(r29: "pre-route round final: ... hold 0.050 ns"), yet r29's routed layout
misses hold on 24 SRAM data inputs at slow, both in the flow's own final
report and at sign-off; the timing ECO (r31) repairs them. This probe reads
the worst of them, ``u_projection.rp_din[21]`` to ``u_rp.u_macro/A_DIN[21]``,
on the global-route estimate that the rounds used
(``flow/probe/sram_hold.tcl`` on r29's ``5_1_grt_rounds.odb``, about a
minute at 4 threads), and compares it with the routed readings. Nothing in
the flow was changed.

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
0.56 against 0.470, the SRAM data net 20 fF against 9.9 fF), so every stage
is slower. The register branch has 25 stages and gains 0.32 to 0.39 ns of
latency, the SRAM branch has 10 and gains 0.18 to 0.24 ns, so the SRAM's
designed clock advance looks larger before routing, and hold into the
SRAM, whose 0.98 ns hold time leaves no slack to spare, reads about 0.28 ns
better than after it. At fast the same path reads +0.09 ns on the estimate
and is not among the misses.

What would fix it in the flow (not tried, since the release's layout is
signed off as it is): correlate the clock nets' capacitance separately from
the signal nets' (flow/set_rc.tcl scales both from r13's signal-net table),
or give the SRAM data inputs a hold margin of about 0.3 ns in the pre-route
rounds. The ECO on sign-off's own extraction stays the repair that is used.
