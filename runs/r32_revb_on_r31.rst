r32: revision B on r31's signed-off layout
==========================================

Commands, at commit ``8665e18``'s files (``signoff/pelotas_dse_revb.toml``
with the except list read again from this run's patch):

.. code-block:: text

   make revb-eco REVB_CORES=4 REVB_BASE_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb
   make revb-check REVB_BASE_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb
   make revb-scan REVB_CORES=4
   signoff run signoff/pelotas_dse_revb.toml -D copy=build/eco/revb -D revb_flow=build/revb_flow \
       -D base_odb=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb --record -j 6 --out build/signoff/revb_full

ECO
---

The patch finder (``scripts/eco_patch.py``) gives the same patch as on r10's
and r23's layouts: ``_58379_`` replaced by three new cells, ``_58373_``,
``_58375_``, ``_58378_`` left without loads and removed, and
``u_labeler.lane_bits[15][1]`` with its enable mux ``_69976_`` removed, its
chain joined around it; fresh patterns show 0 differing endpoints.

.. code-block:: text

   ECO: 3 cells added, 6 removed, 6 nets dropped
   ECO: 17 nets to route again
   detailed routing: 128 / 94 / 100 / 0 markers

``make revb-check``: ``PASS 9 standard cells changed, budget 300`` (3 added,
6 removed, 0 resized, 0 moved). ``make revb-scan``: all nine chains shift
(chain 2 now 795 flops), PASS.

Sign-off
--------

The whole run of ``signoff/pelotas_dse_revb.toml`` (about 48 minutes at
``-j 6``, beside the base's own checks):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical, clocks, routing, antenna, drc, lvs, ir, power, bench, gatesim, rtl, mutants, coverage
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_wide_frame_cycles=69619 synth_cells=54363 power_mw=61.391
            setup_slack_ns=0.15363 hold_slack_ns=0.051695 timed_endpoints=31535
   SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record

IR drop (its ``ir`` items): VSS 0.34267 %, 4.11 mV at max_length13057;
VDD 0.385 %, 4.62 mV at clkbuf_5_5_0_clk_front, as on the base.

Revision B is signed off in the same 3,411,956 um2 outline as the base, with
9 cells changed. ``make signoff`` from a clean checkout and ``--release``
were not run for it either.
