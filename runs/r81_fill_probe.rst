r81: the one-net fill probe with the sign-off on this machine
=============================================================

The ``tool:`` rows of ``signoff/pending`` (sign-off reads no fill) tried
again, with ``signoff 1.6d`` as in r74, on r78's build of release 1.3's
base (the timing ECO's ``6_final.odb``), cores 12 to 14:

.. code-block:: text

   flow/probe/fill_extraction.sh <r78 build>/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb <out>

.. code-block:: text

   total capacitance of sram_clk_leaf_u_eq0_net (fF)
     fill.spef                                14.122
     special.spef                             14.380
     none.spef                                14.122
     signoff/parasitics/fast_1p32V_m40C.spef  12.428
     signoff/parasitics/slow_1p08V_125C.spef  15.817
     signoff/parasitics/typ_1p20V_25C.spef    14.122

The figures equal r74's: sign-off's extraction gives the net the same
capacitance with the fill object as with none, so both rows stay open with
their reason, and ``make fill-timing`` stands in for them.
