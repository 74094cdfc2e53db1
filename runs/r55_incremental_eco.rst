r55: incremental ECO route on release 1.1's layout
==================================================

Release 1.1's timing ECO routed the whole block again for 18 changed cells
(r51). This trial ran the same ECO script with ``ECO_ROUTE=incremental`` on
the same input: r51's routed base database (``base/6_final.odb``, ``.sdc``,
``.spef``) and sign-off's SPEFs of it (``signoff/eco_parasitics``), copied
into a scratch work folder as flow variant ``eco_incr``, at commit
``d50c098`` (flow inputs those of ``3b7773f``), six threads on cores 9 to 14:

.. code-block:: text

   ECO_SPEF_DIR=<r51>/signoff/eco_parasitics/parasitics ECO_ROUTE=incremental \
     make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> NUM_CORES=6 \
       FLOW_VARIANT=eco_incr RUN_SCRIPT=$PWD/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco run
   make ... FLOW_VARIANT=eco_incr do-6_report do-gds
   signoff run signoff/pelotas_dse.toml -D flow=<scratch> -D layout=eco_incr --only timing -j 6

The edits are r51's (7 repair buffers, 2 resized cells, 11 hold buffers);
only the route differs:

.. code-block:: text

   ECO: 41 nets with changed or moved pins
   [INFO DRT-0199]   Number of violations = 234.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: incremental route ended with 0 violations after 450 s
   [INFO ANT-0002] Found 2 net violations.        (then 14 / 0 after the antenna round)
   [INFO ANT-0002] Found 0 net violations.

The ECO and its report and GDS took 1,177 s at six threads. Sign-off's
timing groups on the result:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 87 s
   figures: period_ns=8.333 setup_slack_ns=0.44728 hold_slack_ns=0.048253 timed_endpoints=31539 ...
   SIGNOFF PARTIAL pelotas_dse (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - ECO route on r51's layout
     - setup WNS at slow
     - hold WNS
     - detailed route
   * - full (r51, the release)
     - +0.487 ns
     - +0.040 ns
     - every net
   * - incremental (this run)
     - +0.447 ns
     - +0.048 ns
     - 41 changed nets, 450 s

This is the first incrementally routed layout to pass sign-off's timing
(r50's failed on the chain its rounds had strung). The incremental route is
now the ECO's default, with the full route as its fallback and as
``ECO_ROUTE=full``. Only the timing groups ran on this trial. Its DRC, LVS
and antenna checks were left to the release build (r58), which runs the
whole sign-off on an incrementally routed layout. The fallback was again
not exercised.
