r70: the one-net fill probe on the 1.3 layout
==============================================

The ``tool:`` rows of ``signoff/pending`` (sign-off reads no fill) tried
again with the sign-off on this machine (``signoff 1.6d``), on the timing
ECO's database of r67 after its fix (the same flow inputs as r69), cores 8
to 10, while r69's sign-off ran:

.. code-block:: text

   flow/probe/fill_extraction.sh build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb <out>

The probe (specification, Timing with fill) puts 5 um squares 0.42 um
beside ``sram_clk_leaf_u_eq0_net`` where no other shape is in the way, as
odb fill objects, as special wires of a floating ``GROUND`` net, or not at
all, extracts each, and runs sign-off's parasitics group on the database
with the fill objects. On this layout only one of the 32 places is free:

.. code-block:: text

   fill: 1 squares of 32 places beside sram_clk_leaf_u_eq0_net, 1 fill objects in the block
   PASS  parasitics   3 of 3 items passed, 490 s
   total capacitance of sram_clk_leaf_u_eq0_net (fF)
     fill.spef                                14.122
     special.spef                             14.380
     none.spef                                14.122
     signoff/parasitics/fast_1p32V_m40C.spef  12.428
     signoff/parasitics/slow_1p08V_125C.spef  15.817
     signoff/parasitics/typ_1p20V_25C.spef    14.122

Sign-off's typical extraction gives the net the same 14.122 fF with the
fill object as the probe gives it with none, and the square as a grounded
special wire adds 0.258 fF. Sign-off still reads no fill, so the two rows
stay open with the same reason, and ``make fill-timing`` stands in for
them. One square is a weaker probe than r63's six; the result is the same.
