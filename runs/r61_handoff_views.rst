r61: hand-off views of release 1.2, checked, and every port arc against 1.1's
=============================================================================

1.1's views, built again
------------------------

The views of release 1.1 that r52 compared were kept outside the
repository and were lost with the machine, so they were built again from
``v1.1``'s flow: a clean clone of ``3b7773f`` (the commit that r51 built;
``v1.1`` adds only records and documents to it) with an empty ``build/``,
cores 8 to 14, beside r60:

.. code-block:: text

   make eco NUM_CORES=8
   make revb-eco NUM_CORES=8
   make handoff HANDOFF_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb HANDOFF_REV=base HANDOFF_JOBS=6
   make handoff HANDOFF_ODB=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb HANDOFF_REV=revb HANDOFF_JOBS=6

It ran from 02:39 to 04:18 UTC. Its timing ECO inserted 7 slew buffers and
11 hold buffers, as r51's did, and ``compare_port_arcs.py`` of its base
views against themselves prints for the slow corner the least and greatest
value of every kind of arc that r52 gave for 1.1's hand-off views (hold at
the ``clk`` inputs 0.500 to 1.760 ns, ``clk`` outputs 2.751 to 5.398 ns,
``hclk`` setup at inputs 0.096 to 4.591 ns, and the rest). No sign-off run
was made on this copy: it serves as the reference of the comparison only.

Release 1.2's views
-------------------

On r60's build (the clean checkout of ``7205e00``), the base's steps of
``make handoff-all`` ran once the base's sign-off had ended, while
revision B's ECO ran, cores 8 to 14, 1 min 19 s in all:

.. code-block:: text

   make handoff HANDOFF_REV=base HANDOFF_JOBS=6                         (HANDOFF_ODB: the signed-off database)
   make check-views HANDOFF_REV=base                                    check-views PASS
   make compare-arcs HANDOFF_REV=base ARCS_OLD=<1.1 views>              compare_port_arcs: PASS, the same arcs in both

The views are those of the timing ECO's database
(``eco/6_final.odb``), and ``pelotas_dse.gds`` is its filled GDS
(``eco/6_filled.gds``). ``check-views`` of the base, in part:

.. code-block:: text

   PASS  files: 19 of 19 views
   PASS  spef/slow_1p08V_125C: 2238681 lines, equal to sign-off's but for *DATE
   PASS  lib/func/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 1.474 ns, typ 2.208 ns, slow 3.512 ns
   PASS  flat_sta/setup: WNS 2.3536 ns from the views, sign-off 2.3536 ns (typ, func)
   PASS  flat_sta/hold: WNS 0.0979 ns from the views, sign-off 0.0979 ns (typ, func)
   PASS  sdc/func/fast_1p32V_m40C: 667 commands in the view, 667 in timing/func/fast_1p32V_m40C/effective.sdc, equal after normalization
   check-views PASS

Each timing view is written in an OpenROAD session of its own, one corner
loaded (``flow/handoff.mk``), so the fast view carries the fast corner's
clock-to-output (1.474 ns, against 3.512 ns at slow).

Port arcs against release 1.1, base
-----------------------------------

New minus old, ns, mode ``func`` (``shift``'s views give the same changes
but for the greatest ``clk`` setup at inputs):

.. code-block:: text

   pelotas_dse_func_slow_1p08V_125C.lib: 627 old and 627 new arc tables, 0 only in old, 0 only in new
     kind                                   clock    tables   old min  old max   new min  new max  change min change max
     hold at inputs                         clk          94     0.500    1.760     0.489    1.778      -0.019      0.104
     hold at inputs                         hclk        105    -1.283    0.179    -1.233    0.163      -0.600      0.051
     max clock tree path delay to outputs   clk           2     2.438    2.450     2.433    2.443      -0.016      0.005
     max clock tree path delay to outputs   hclk          2     0.637    0.658     0.635    0.656      -0.002     -0.001
     min clock tree path delay to outputs   clk           2     0.951    0.963     0.947    0.959      -0.004     -0.004
     min clock tree path delay to outputs   hclk          2     0.563    0.578     0.557    0.571      -0.007     -0.006
     rising edge delay to outputs           clk         152     2.751    5.398     2.746    5.324      -0.073      0.028
     rising edge delay to outputs           hclk         68     1.169    2.760     1.164    2.740      -0.030      0.024
     setup at inputs                        clk          95    -1.641    1.365    -1.660    1.413      -0.139      0.048
     setup at inputs                        hclk        105     0.096    4.591     0.094    4.524      -0.146      0.617

   pelotas_dse_func_typ_1p20V_25C.lib
     hold at inputs                         hclk        105    -0.718    0.134    -0.689    0.117      -0.372      0.029
     rising edge delay to outputs           clk         152     1.759    3.417     1.757    3.374      -0.042      0.018
     setup at inputs                        hclk        105     0.028    2.643     0.029    2.667      -0.084      0.379

   pelotas_dse_func_fast_1p32V_m40C.lib
     hold at inputs                         clk          94     0.301    0.777     0.308    0.780      -0.014      0.032
     hold at inputs                         hclk        105    -0.370    0.114    -0.363    0.100      -0.249      0.013
     max clock tree path delay to outputs   clk           2     1.082    1.090     1.079    1.080      -0.011     -0.003
     rising edge delay to outputs           clk         152     1.195    2.264     1.189    2.233      -0.031      0.013
     setup at inputs                        hclk        105    -0.000    1.574    -0.000    1.617      -0.049      0.251

The clock trees are 1.1's, so the insertion to the outputs moves by 16 ps
or less at every corner. The input arcs move more: the timing ECO now
keeps the flow's hold margin at the SRAM clock pins and 0.07 ns of hold
margin, and its 50 hold buffers (1.1: 11) lengthen some ``hclk`` input
paths, which then need up to 0.62 ns more setup and up to 0.60 ns less hold
at slow (0.25 and 0.25 ns at fast). Which input paths took the new buffers
was not listed. The views leave out the fill's capacitance, as sign-off
does (``doc/integration.rst``, Fill).

Revision B
----------

After revision B's sign-off in r60 had ended, cores 0 to 13, before
``make release`` (r62) started in the same checkout:

.. code-block:: text

   make handoff HANDOFF_ODB=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb HANDOFF_REV=revb HANDOFF_JOBS=12
   make check-views HANDOFF_REV=revb                                    check-views PASS
   make compare-arcs HANDOFF_REV=revb ARCS_OLD=<1.1 views>              compare_port_arcs: PASS, the same arcs in both

.. code-block:: text

   PASS  spef/slow_1p08V_125C: 2238324 lines, equal to sign-off's but for *DATE
   PASS  lib/func/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 1.472 ns, typ 2.205 ns, slow 3.506 ns
   PASS  flat_sta/setup: WNS 2.3501 ns from the views, sign-off 2.3501 ns (typ, func)
   PASS  flat_sta/hold: WNS 0.0977 ns from the views, sign-off 0.0977 ns (typ, func)
   check-views PASS

   pelotas_dse_func_slow_1p08V_125C.lib: 627 old and 627 new arc tables, 0 only in old, 0 only in new
     kind                                   clock    tables   old min  old max   new min  new max  change min change max
     hold at inputs                         clk          94     0.500    1.760     0.489    1.778      -0.017      0.104
     hold at inputs                         hclk        105    -1.283    0.180    -1.233    0.163      -0.600      0.050
     max clock tree path delay to outputs   clk           2     2.437    2.452     2.430    2.443      -0.022      0.006
     rising edge delay to outputs           clk         152     2.751    5.398     2.749    5.324      -0.073      0.029
     setup at inputs                        clk          95    -1.641    1.365    -1.660    1.419      -0.139      0.054
     setup at inputs                        hclk        105     0.096    4.591     0.094    4.524      -0.146      0.617

At slow, revision B's arcs change against 1.1's revision B as the base's
do against 1.1's base, within 6 ps (the other corners were not set side by
side); its ``clk`` insertion to the outputs moves by 22 ps or less at slow
and 16 ps at fast.

The four steps of ``make handoff-all`` were run as separate commands (base
while revision B was still being built), as in r52; ``make handoff-all``
itself was not run as one command.
