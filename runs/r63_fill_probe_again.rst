r63: the one-net fill probe again, on release 1.2's layout
==========================================================

The ``tool:`` row of ``signoff/pending`` (sign-off reads no fill) tried
again with the sign-off installed on this machine (``signoff 1.6d``), on the
timing ECO's database of r60, while r60's sign-off ran, three cores:

.. code-block:: text

   flow/probe/fill_extraction.sh build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb <out>

As in r57 (specification, Timing with fill), the probe puts 5 um squares
0.42 um beside the segments of ``sram_clk_leaf_u_eq0_net``, the
``sg13g2_buf_4`` leaf that clocks ``u_eq0``, where no other shape is in the
way (6 of its 26 places on this layout), as odb fill objects, as special
wires of a floating net of type ``GROUND``, or not at all, extracts each, and
runs sign-off's parasitics group on the database with the fill objects.
6 min 17 s wall:

.. code-block:: text

   fill: 6 squares of 26 places beside sram_clk_leaf_u_eq0_net, 6 fill objects in the block
   special: 6 squares of 26 places beside sram_clk_leaf_u_eq0_net, 0 fill objects in the block
   PASS  parasitics   3 of 3 items passed, 349 s
   total capacitance of sram_clk_leaf_u_eq0_net (fF)
     fill.spef                                9.950
     special.spef                             10.168
     none.spef                                9.950
     signoff/parasitics/fast_1p32V_m40C.spef  8.756
     signoff/parasitics/slow_1p08V_125C.spef  11.144
     signoff/parasitics/typ_1p20V_25C.spef    9.950

Sign-off's typical extraction gives the net the same 9.950 fF with the six
fill objects as the probe gives it with none (slow and fast are the same
extraction scaled by 1.12 and 0.88), and the same squares as grounded
special wires add 0.218 fF. Sign-off still reads no fill, so the row stays
open with the same reason, and the own fill-aware measurement stands in.
The leaf's capacitance differs from r57's 10.313 fF on 1.1's layout (two
squares there); the cause of that difference was not traced.
