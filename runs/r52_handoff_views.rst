r52: hand-off views of release 1.1, checked, and every port arc against 1.0's
=============================================================================

On r51's build (the clean checkout of ``3b7773f``, after its sign-off runs),
the four steps of ``make handoff-all``, run as separate commands so that the
base's views were made while revision B was still being signed off:

.. code-block:: text

   make handoff HANDOFF_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb HANDOFF_REV=base
   make check-views HANDOFF_REV=base                                   check-views PASS
   make handoff HANDOFF_ODB=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb HANDOFF_REV=revb
   make check-views HANDOFF_REV=revb                                   check-views PASS

The databases are the ones ``handoff-all`` names (``SIGNOFF_ODB``, the ECO
layout, and ``REVB_ODB``). Each revision has its 19 views (three SPEF, six
timing models, six SDC views and the LEF and netlists from one more
session); a timing session took about 21 s. ``check-views`` of the base, in
part:

.. code-block:: text

   PASS  files: 19 of 19 views
   PASS  spef/slow_1p08V_125C: 2237375 lines, equal to sign-off's but for *DATE
   PASS  lib/func/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 1.473 ns, typ 2.205 ns, slow 3.504 ns
   PASS  flat_sta/setup: WNS 2.3432 ns from the views, sign-off 2.3432 ns (typ, func)
   PASS  flat_sta/hold: WNS 0.1086 ns from the views, sign-off 0.1086 ns (typ, func)
   PASS  sdc/func/fast_1p32V_m40C: 667 commands in the view, 667 in timing/func/fast_1p32V_m40C/effective.sdc, equal after normalization
   check-views PASS

Port arcs against release 1.0
-----------------------------

``make compare-arcs HANDOFF_REV=base ARCS_OLD=<1.0 views>`` and the same for
``revb`` (``scripts/compare_port_arcs.py``). The 1.0 views are the ones
r43 wrote with ``make handoff-all`` from 1.0's signed-off databases (kept
outside the repository; rebuilt from ``v1.0`` by ``make signoff`` and
``make handoff-all`` there). Both revisions: ``PASS, the same arcs in
both`` (627 arc tables in each of the six views, none lost or added).
Changes, new minus old, ns, base, mode func (shift's views give the same
changes):

.. code-block:: text

   pelotas_dse_func_slow_1p08V_125C.lib: 627 old and 627 new arc tables, 0 only in old, 0 only in new
     kind                                   clock    tables   old min  old max   new min  new max  change min change max
     hold at inputs                         clk          94     2.125    3.217     0.500    1.760      -1.928     -0.897
     hold at inputs                         hclk        105    -1.102    0.461    -1.283    0.179      -0.844     -0.135
     max clock tree path delay to outputs   clk           2     4.400    4.639     2.438    2.450      -2.201     -1.951
     max clock tree path delay to outputs   hclk          2     0.862    0.903     0.637    0.658      -0.267     -0.204
     min clock tree path delay to outputs   clk           2     3.048    3.159     0.951    0.963      -2.208     -2.084
     min clock tree path delay to outputs   hclk          2     0.813    0.860     0.563    0.578      -0.296     -0.235
     rising edge delay to outputs           clk         152     4.462    7.216     2.751    5.398      -2.276     -1.322
     rising edge delay to outputs           hclk         68     1.366    2.951     1.169    2.760      -0.219     -0.139
     setup at inputs                        clk          95    -3.082   -0.129    -1.641    1.365       0.894      1.926
     setup at inputs                        hclk        105    -0.083    4.270     0.096    4.591       0.113      0.901
   

   pelotas_dse_func_typ_1p20V_25C.lib: 627 old and 627 new arc tables, 0 only in old, 0 only in new
     kind                                   clock    tables   old min  old max   new min  new max  change min change max
     hold at inputs                         clk          94     1.413    2.049     0.389    1.127      -1.229     -0.582
     hold at inputs                         hclk        105    -0.579    0.317    -0.718    0.134      -0.530     -0.097
     max clock tree path delay to outputs   clk           2     2.893    3.052     1.566    1.581      -1.486     -1.312
     max clock tree path delay to outputs   hclk          2     0.565    0.601     0.421    0.429      -0.180     -0.136
     min clock tree path delay to outputs   clk           2     1.940    1.998     0.621    0.623      -1.374     -1.320
     min clock tree path delay to outputs   hclk          2     0.533    0.571     0.364    0.368      -0.207     -0.165
     rising edge delay to outputs           clk         152     2.850    4.561     1.759    3.417      -1.464     -0.873
     rising edge delay to outputs           hclk         68     0.878    1.872     0.745    1.742      -0.151     -0.100
     setup at inputs                        clk          95    -1.975   -0.277    -1.057    0.656       0.581      1.245
     setup at inputs                        hclk        105    -0.100    2.436     0.028    2.643       0.088      0.567
   

   pelotas_dse_func_fast_1p32V_m40C.lib: 627 old and 627 new arc tables, 0 only in old, 0 only in new
     kind                                   clock    tables   old min  old max   new min  new max  change min change max
     hold at inputs                         clk          94     0.994    1.419     0.301    0.777      -0.854     -0.422
     hold at inputs                         hclk        105    -0.262    0.245    -0.370    0.114      -0.363     -0.078
     max clock tree path delay to outputs   clk           2     2.045    2.128     1.082    1.090      -1.046     -0.955
     max clock tree path delay to outputs   hclk          2     0.404    0.422     0.295    0.301      -0.127     -0.103
     min clock tree path delay to outputs   clk           2     1.330    1.353     0.431    0.432      -0.921     -0.898
     min clock tree path delay to outputs   hclk          2     0.381    0.400     0.249    0.253      -0.151     -0.128
     rising edge delay to outputs           clk         152     1.953    3.055     1.195    2.264      -1.024     -0.640
     rising edge delay to outputs           hclk         68     0.611    1.234     0.509    1.135      -0.115     -0.082
     setup at inputs                        clk          95    -1.378   -0.354    -0.737    0.311       0.422      0.898
     setup at inputs                        hclk        105    -0.102    1.432    -0.000    1.574       0.074      0.384
   

Revision B's changes at slow are within 0.02 ns of these (typ and fast not compared line by line).

What this means for the chip (design review, case 3): every ``clk``
output now comes 0.64 to 1.02 ns earlier at fast and 1.32 to 2.28 ns
earlier at slow, the ``clk`` inputs need 0.42 to 0.85 ns less hold at fast
(0.90 to 1.93 ns at slow) and 0.42 to 0.90 ns more setup at fast, and the
block's ``clk`` insertion (the clock-tree path arcs) fell from 2.05 to 2.13
to 1.08 to 1.09 ns at fast (max) and from 4.40 to 4.64 to 2.44 to 2.45 ns at
slow. A chip whose tree is balanced on 1.0's views would clock its own
registers about 1 ns too late at fast against this block's outputs; it must
balance its tree again on the 1.1 views. ``hclk``'s insertion moved too, by 0.10 to
0.15 ns at fast and 0.20 to 0.30 ns at slow.

``make test-compare-arcs HANDOFF_REV=base`` on the new views: the
comparison passes equal views and rejects a missing view and a lost hold
arc (``test-compare-arcs PASS``).

Not done: the views were not loaded into a chip-level setup; nothing of
this record was measured at a top level.
