r21: static IR drop with supplies fed at the strap ends
=======================================================

Sign-off's IR check on the r10 layout, with the supply sources of
``signoff/pelotas_dse_common.toml`` (TopMetal2 strap ends on the west and
east edges, 38 points for VDD and 40 for VSS), commit ``b5c8c5b``:

.. code-block:: text

   signoff run signoff/pelotas_dse.toml -D flow=<copy of r10's flow folder> --only lock,design,ir -j 2
   VDD: Worstcase IR drop: 5.98e-03 V
   VSS: Worstcase IR drop: 5.08e-03 V
   figures: ir_drop_pct 0.499, ir_drop_mv 5.983

.. list-table::
   :header-rows: 1

   * - rail
     - fed along every strap (r10 sign-off)
     - fed at the strap ends
   * - VDD
     - 0.20% (2.45 mV)
     - 0.50% (5.98 mV)
   * - VSS
     - not listed
     - 0.42% (5.08 mV)

Both are at 61.8 mW on the workload at the typical corner, against 3% per
rail. A chip that feeds only one edge was not run. The hand-off views of the
same layout (``make handoff``) were built in 73 s; ``doc/integration.rst``
lists what was checked on them. No layout picture: the layout is r10's.
