r74: the one-net fill probe again
=================================

The ``tool:`` rows of ``signoff/pending`` (sign-off reads no fill) tried
again with the sign-off on this machine (``signoff 1.6d``, as in r70), on
r69's signed-off base database (the timing ECO's ``6_final.odb`` of the
clean clone's build), cores 12 to 14, at ``154d00a``:

.. code-block:: text

   flow/probe/fill_extraction.sh <r69 build>/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb <out>

The probe's logs and the table:

.. code-block:: text

   fill: 1 squares of 32 places beside sram_clk_leaf_u_eq0_net, 1 fill objects in the block
   PASS  parasitics   3 of 3 items passed, 268 s
   total capacitance of sram_clk_leaf_u_eq0_net (fF)
     fill.spef                                14.122
     special.spef                             14.380
     none.spef                                14.122
     signoff/parasitics/fast_1p32V_m40C.spef  12.428
     signoff/parasitics/slow_1p08V_125C.spef  15.817
     signoff/parasitics/typ_1p20V_25C.spef    14.122

The figures are r70's: sign-off's typical extraction gives the net the same
capacitance with the fill object as with none, and the square as a grounded
special wire adds 0.258 fF. The two rows stay open with the same reason, and
``make fill-timing`` stands in for them.
