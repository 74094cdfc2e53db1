r31: timing ECO on r29's routed layout, whole sign-off
======================================================

``make eco NUM_CORES=8`` at commit ``323133f`` (the ECO script of
``d32bc12``) on r29's ``6_final.odb``: ``make eco-parasitics`` first ran
``signoff run signoff/pelotas_dse.toml -D layout=base --only parasitics``
for sign-off's own per-corner SPEF of r29, then ``flow/eco_timing.tcl`` in
the flow variant ``eco``, then the stock final report and GDS. (The first
try of the target stopped at once: ``eco-parasitics`` looked for the SPEF
beside its ``--out`` folder instead of in its ``parasitics/`` folder; fixed
in ``flow/flow.mk`` before the run recorded here.)

ECO
---

.. code-block:: text

   ECO start
   worst slack max 0.43
   worst slack min -0.12
   tns max 0.00
   [INFO RSZ-0034] Found 11 slew violations.        (the flow's 20% margins)
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 10 buffers in 18 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 76 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 63 hold buffers.
   ECO: 174 nets with changed or moved pins
   ECO: wires of 58440 nets destroyed, all to route again
   detailed routing: 13,448 / 3,007 / 2,575 / 35 / 2 / 2 / 0 markers
   [INFO GRT-0015] Inserted 14 diodes.
   detailed routing after the diodes: 287 / 30 / 21 / 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The start equals sign-off's reading of r29 (setup +0.39, hold -0.117 ns).
Unchanged cells stayed locked while the 73 new cells were legalized, and
the block was routed again from its guides in about 20 minutes, as r29's
own detailed routing was. The final report on the flow's nominal
extraction reads setup +0.34 ns, no slew or capacitance violation.

.. image:: r31_routed_layout.png
   :width: 640

Sign-off
--------

``signoff run signoff/pelotas_dse.toml --record -j 8 --out build/signoff/full``
at commit ``323133f`` (with ``signoff/pending`` emptied of its last rows
and the revision-B configuration's comment updated in the working tree;
both committed with this record), on the ECO layout (``layout = "eco"``),
2,024 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           drop/VSS 0.34267 %, drop/VDD 0.385 % (at most 3)
   PASS  power        61.39 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          ran 862 KLayout rules (density was not checked)
   PASS  lvs          12 of 12 items passed
   PASS  mutants      30 of 30 caught; control 18 of 20 caught (survivors 102, 103)
   PASS  coverage     lines 100 %, branches 99.66 %
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup (func)
     - +0.155 ns (``m_rec_tready`` to ``u_rec_out.frame_count[15]``)
     - +2.030 ns
     - +2.882 ns
   * - hold (func and shift)
     - +0.096 ns (``u_cp_ref.u_macro/B_DIN[8]``)
     - +0.075 ns
     - +0.051 ns (``u_interp.ri_pair[11]`` scan input)

Recovery +2.785 ns, removal +1.719 ns at slow. Port skew ``clk`` 0.287 ns
(mean register arrival 4.097 ns at slow), ``hclk`` 0.032 ns (limit 0.5 ns);
worst clock-pin slew 45.2 ps at typ (limit 150 ps). Worst paths of each mode,
corner and check, and the port budgets: ``r31_timing_excerpt.rst`` (generated;
the port-budget table was added to the generator later and read from this
run's report.json).

``make own-checks FINAL_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb
NUM_CORES=2``, run beside the sign-off: scan shift through all nine chains
PASS (8 x 796 and 314 flops), reset four-state simulation PASS,
``check_floorplan`` all items passed (utilization 56.25%, outline 1.500).

Setup fell from +0.390 ns on r29 to +0.155 ns: the ECO's hold buffers and
the new routing of the whole block. The worst setup path is now the input
``m_rec_tready`` to ``u_rec_out.frame_count[15]``.

Not done with this layout: ``make signoff`` from a clean checkout (r29,
the ECO and this sign-off ran in sequence on one work folder, through the
separate commands above, not through the ``make signoff`` target), and the
run with ``--release``.
