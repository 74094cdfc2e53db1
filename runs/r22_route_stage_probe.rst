r22: the route stage step by step
=================================

r19 repaired setup at global route to -0.155 ns on 4 endpoints, and read
-1.17 ns (TNS -21.21 ns) once the stage had ended. This probe repeats the
stage on r19's clock-tree database (``flow/probe/route_steps.tcl``, eight
threads), with a fresh global-route estimate and the 200 worst endpoints
after every step, and then tries repair rounds on its result
(``flow/probe/route_rounds.tcl``).

The probe that ran differs from the committed ``flow/probe/route_steps.tcl``
in three places, changed when it was committed: its slack print gave the
value in seconds (it printed -0.000, so the table below is read from the
200-endpoint reports, not from that print); it wrote the worst path to
``u_labeler.ds_wb0_data[12]`` where the committed one writes the worst path
overall; and it sourced the ``flow/post_grt.tcl`` of that time, whose
content (one incremental round, then the slack reports) the committed probe
now holds inline, since ``flow/post_grt.tcl`` has changed since.
``flow/probe/route_rounds.tcl`` is the script that ran, with comments added.

Step by step
------------

.. list-table::
   :header-rows: 1

   * - step of the stock route stage
     - setup WNS (ns)
     - violating endpoints (of the 200 listed)
     - TNS of those (ns)
   * - global route
     - -1.94
     - 200
     - -149.8
   * - repair_design, then detailed_placement and reroute
     - -1.25
     - 200
     - -140.0
   * - repair_timing (setup and hold)
     - -0.55
     - 37
     - -7.21
   * - detailed_placement, before the reroute
     - -0.55
     - 37
     - -7.21
   * - incremental reroute of the changed nets
     - -1.17
     - 64
     - -18.11
   * - antenna repair (55 jumpers, 59 diodes)
     - -1.17
     - 67
     - -21.22
   * - incremental round of the overflow check
     - -1.17
     - 67
     - -21.22

repair_timing's own log ends at -0.155 ns; read again after it with
``estimate_parasitics -global_routing`` the same database gives -0.55 ns,
and the reroute takes it to -1.17 ns. The stock stage opens incremental
routing only after repair_timing, so the nets that repair changes (new
buffers, resized and displaced cells) are judged on placement estimates
while repair runs, and get their real global routes afterwards. The clock
is not the cause: the worst path (``u_labeler.back_hit[0]`` to
``u_labeler.ds_wb0_data[12]``) has 0.44 ns between launch and capture clock
arrival, of which the clock reconvergence pessimism credit gives back
0.371 ns (common path to ``clkbuf_0_clk_label``, derated 0.95/1.05).
Register latency at slow rises from 3.875-4.111 ns on placement estimates
to 4.036-4.718 ns on global routes (median +0.19 ns), on both ends alike.
Legalization and antenna repair changed little (-21.22 against -18.11 ns).

Endpoints after the reroute, by register: ``u_labeler.ds_wb0_data`` 18,
``u_labeler.hot0`` 12, ``u_labeler.hot1`` 11, ``u_labeler.hint_addr`` 5,
``u_resolver.rec_data`` 4, SRAM addresses of ``u_ds0``/``u_ds1`` 6.

Repair rounds
-------------

Three rounds of ``global_route -start_incremental``, ``repair_timing``
(setup and hold, margins 0.05 ns), ``detailed_placement``,
``global_route -end_incremental``:

.. code-block:: text

   SNAP r0 wns -1.171 tns -21.21 hold -0.023
   SNAP r1_rt wns -0.100 tns -0.22 hold 0.050
   SNAP r1_reroute wns -0.259 tns -0.51 hold 0.050
   SNAP r2_rt wns -0.127 tns -0.43 hold 0.050
   SNAP r2_reroute wns -0.177 tns -0.60 hold 0.050
   SNAP r3_rt wns -0.092 tns -0.33 hold 0.050
   SNAP r3_reroute wns -0.120 tns -0.40 hold 0.050

With incremental routing open, the resizer routes each net that it changes,
so the figure after a round moves far less in its reroute (-0.03 ns in the
third round against -0.62 ns in the stock step).

Fix
---

``flow/post_grt.tcl`` runs these three rounds after the stock stage, then
the antenna repair again, then the overflow check. Run r23 takes the flow
from r19's tree through detailed routing with it.
