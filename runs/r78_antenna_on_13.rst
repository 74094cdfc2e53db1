r78: the strict antenna check on release 1.3's layout
=====================================================

The layout of release 1.3 built again from ``2fba5a8`` (the tag ``v1.3``),
``make fill NUM_CORES=8`` in a worktree of its own, cores 8 to 14 (17:20 to
18:43 UTC), then the new strict antenna check (``5ae304d``'s
``make antenna-strict``) on its filled GDS, cores 12 to 14:

.. code-block:: text

   make antenna-strict ANTENNA_ODB=<1.3 build>/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb \
       ANTENNA_OUT=<out> ANTENNA_JOBS=3

This is the base layout that r69 and r73 signed off; the build repeats
them, since the flow is repeatable at a fixed thread count. The check, 992 s:

.. code-block:: text

   antenna-strict: klayout exit 0 after 992 s, 3 threads
   antenna-report: 80 markers on 16 gates
     Ant.b_Metal3     16
     Ant.b_Metal4     16
     Ant.b_Metal5     16
     Ant.b_TopMetal1  16
     Ant.b_TopMetal2  16
   gates over 220 or another rule, failing: 10
     cell pelotas_dse at (1568.285, 561.650) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 228.8 from Metal3 up (bar 200)
     cell pelotas_dse at (1568.285, 563.463) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 228.8 from Metal3 up (bar 200)
     cell pelotas_dse at (1568.285, 566.098) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 234.6 from Metal3 up (bar 200)
     cell pelotas_dse at (1568.285, 567.910) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 234.6 from Metal3 up (bar 200)
     cell pelotas_dse at (1595.315, 561.650) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 227.5 from Metal3 up (bar 200)
     cell pelotas_dse at (1595.315, 563.463) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 227.5 from Metal3 up (bar 200)
     cell pelotas_dse at (1595.315, 566.098) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 241.7 from Metal3 up (bar 200)
     cell pelotas_dse at (1595.315, 567.910) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 241.7 from Metal3 up (bar 200)
     cell pelotas_dse at (1894.705, 1313.030) in u_ds0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 239.2 from Metal3 up (bar 200)
     cell pelotas_dse at (1894.705, 1314.842) in u_ds0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 239.2 from Metal3 up (bar 200)
   gates over 200 and at most 220, standing: 6
     cell pelotas_dse at (327.325, 566.098) in u_cp_def.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 218.5 from Metal3 up (bar 200)
     cell pelotas_dse at (327.325, 567.910) in u_cp_def.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 218.5 from Metal3 up (bar 200)
     cell pelotas_dse at (351.295, 566.098) in u_cp_def.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 214.7 from Metal3 up (bar 200)
     cell pelotas_dse at (351.295, 567.910) in u_cp_def.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 214.7 from Metal3 up (bar 200)
     cell pelotas_dse at (1419.875, 524.098) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 208.2 from Metal3 up (bar 200)
     cell pelotas_dse at (1419.875, 525.910) in u_cl.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): ratio 208.2 from Metal3 up (bar 200)
   ANTENNA STRICT FAIL

Each failing input drives two gates inside the SRAM, so the 10 failing
gates are five nets: four inputs of ``u_cl`` (ratios 227.5, 228.8, 234.6
and 241.7) and one of ``u_ds0`` (239.2), each over the bar from Metal3 up.
These are the five faults of 1.3 that the specification's section
Antenna protection at the SRAMs names, on the same two macros. Three more nets (``u_cp_def`` twice, ``u_cl``)
read 208 to 219 and stand under the check's 220. The report names the SRAM
under each gate but not the pin, since the gate lies inside the macro.

So the check fails on the layout that has the faults, which no check of
1.3 did: sign-off passed it (r73, ``antenna`` in ``electrical``), and so
did the flow's ``check_antennas``. Revision B's GDS of 1.3 was not
checked here.

The diode check of the own checks on the same database (core 14,
``e5bc2fe``'s ``make check-macro-diodes``) fails too, since 1.3 has no
diodes at the SRAMs:

.. code-block:: text

   make check-macro-diodes DIODE_CHECK_ODB=<1.3 build>/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb

   macro diodes: 3416 points, 1311 without a diffusion in reach
   check-macro-diodes: 0 macro diodes in <1.3 build>/.../eco/6_final.odb
   check-macro-diodes: FAIL: 1311 points without a diffusion in reach

Its list holds all five failing nets (``u_cl.u_macro/A_ADDR[4]`` on
``net11160``, ``A_ADDR[5]`` on ``net11159``, ``B_ADDR[6]`` on ``net11142``,
``B_ADDR[7]`` on ``net11141``, ``u_ds0.u_macro/B_ADDR[1]`` on ``net8771``,
whose driver ``wire8781`` stands 234 um from the pin), with 284 gates that
SRAMs drive and 1,022 other SRAM inputs. Most of those have a
diffusion beyond reach and are not over the strict check's bar: the
reach is a bound on the wire between a pin and its diode, not a
measurement of the net.

The strict check's test layouts (``tests/antenna_strict/make_cases.py``)
were also given to the kit's antenna deck as shipped, once, by hand, before
``5ae304d``:

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
       -rd input=diode_metal4.gds -rd topcell=TOP -rd report=kit_diode_metal4.lyrdb

It reported no marker on ``diode_metal4``, whose n-diffusion joins the
gate only through Metal4, above the 30 um2 Metal3 plate. The strict copy
reports the gate at 302.7 from Metal3 up, the same as with no diode at all
(``no_diode``). That case is the one in the test that the kit's deck alone
would let pass.
